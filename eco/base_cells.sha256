# Written by make base-cells (scripts/base_cells.tcl) from the base's final database.
instances 91429
sha256 97c15810cc99a27454bfdbf09ea28d33c2c1e997f6ea4cb64d1675e74929d73b
