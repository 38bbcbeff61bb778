# Written by make base-cells (scripts/base_cells.tcl) from the base's final database.
instances 91136
sha256 8254685d271a276069055b355e907579e9804de568ec002f88f1812e53ea3839
