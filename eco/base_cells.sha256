# Written by make base-cells (scripts/base_cells.tcl) from the base's final database.
instances 91658
sha256 394e8dffa9a0afc59c57e47bf6a7a824aba80113e4836dcbc37421cd1f82a3a5
