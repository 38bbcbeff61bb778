# Written by make base-cells (scripts/base_cells.tcl) from the base's final database.
instances 91134
sha256 b2710def612437fa83c603990acfff7004def60dadd4d361a16d24a8173c6893
