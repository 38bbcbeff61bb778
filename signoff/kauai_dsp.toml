include = ["signoff/kauai_dsp.limits.toml", "signoff/kauai_dsp_common.toml"]
design = "design.json"

# A whole run of this size takes several times the tools' default time-outs.
patience = 4

# The flow's build folder, which -D flow=... points at another build of the
# same design.
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/kauai_dsp.v"
odb = "$flow/7_final.odb"
gds = "$flow/7_final.gds"

# POWER
# Activity comes from the bench's sustained FIR workload.
[power]
workload = "test=workload"

# FAULTS
# The fetch hold forced off: the locked bench cannot see it, so the read
# count bench must.
[[fault]]
name = "fetch_hold_off"
patch = "tests/faults/fetch_hold_off.patch"
command = "make check-fetch-hold"
says = "HOLD FAIL"

# The fabric side armed only after its own synchronizer had taken the
# release: a core reset alone then hangs the ports at some phases, which the
# locked bench does not reach and the reset bench must.
[[fault]]
name = "reset_armed_after_release"
patch = "tests/faults/reset_armed_after_release.patch"
command = "make check-reset"
says = "RESET FAIL"
