# Written by make base-cells (scripts/base_cells.tcl) from the base's final database.
instances 91460
sha256 e3e6e432ca928269b45234dcf099c53f7acfe7c810029f46144363dbe341ee2e
