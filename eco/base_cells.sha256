# Written by make base-cells (scripts/base_cells.tcl) from the base's final database.
instances 91470
sha256 f669804fac2c69631f38ccaaaa9381542c1237fadfc0bbd3f224b4a6b6879729
