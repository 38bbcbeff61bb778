include = ["signoff/kauai_dsp.limits.toml", "signoff/kauai_dsp_common.toml"]

# ECO 1 on the frozen base. make writes the patched copy's design file, with
# its RTL, bench and cases under build/eco1/source.
design = "build/eco1/design.json"

# A whole run of this size takes several times the tools' default time-outs.
patience = 4

[files]
synth = "build/eco1/synth/kauai_dsp.v"
odb = "build/eco1/7_final.odb"
gds = "build/eco1/7_final.gds"

# FROZEN
# The base's final database as the chip ordered it. ECO 1 changes metal
# only, on Metal1 to Metal3 and their vias, so cells, pins, the clock tree
# and every wire, via and fill shape on the upper layers stay as they are.
[frozen]
start = "build/flow/7_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "Via3"]
reason = "a metal-only change on the base's spare cells, routed on Metal1 to Metal3"

# ECO TARGETS
# No cell is added, removed, moved or resized. flow/eco1.tcl lists the nets
# that it routes again in build/eco1/eco1_nets.txt: the old irq D net, the
# st_overflow D net, the new irq D net and the tie net that the spare or2
# leaves. Sign-off also counts the fill as one net, named fill, once any fill
# shape on any layer changes. The fill on Metal1 to Metal3 must change,
# because the new wiring runs over fill shapes of the base (11 of the 14 that
# went on R10), and the script lists it as well. The bound is the length of
# that list, five, and make eco1-nets fails when the two differ.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 5

# FAULTS
# ECO 1 made on the wrong net: the spare or2 takes the st_error D net in
# place of the st_overflow D net, which the base's irq cone already reads.
# The ECO database then no longer equals the resynthesized copy.
[[fault]]
name = "eco1_spare_on_st_error"
build = "openroad -no_init -exit tests/faults/eco1_wrong_net.tcl"
needs = ["build/eco1/7_final.odb"]
fails = "equiv"

# The mutant of ECO 1's RTL line that drops overflow_next from irq: the
# patched bench must catch it.
[[fault]]
name = "eco1_irq_without_overflow"
build = "sh tests/faults/eco1_drop_overflow.sh"
fails = "bench"
