# Written by make base-cells (scripts/base_cells.tcl) from the base's final database.
instances 92421
sha256 de92b8d42b903ae473c3adba5308b727710ccd34cfd4ac4fb54469b5a0042ca0
