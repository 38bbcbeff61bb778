# Written by make base-cells (scripts/base_cells.tcl) from the base's final database.
instances 91650
sha256 928fdac77a41d3fed2df35a973c6a6f87099561ae3fdc59a69358c338dfb777d
