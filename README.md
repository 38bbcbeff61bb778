# kauai-dsp

kauai-dsp is a binary32 multiply-accumulate tile for IHP SG13G2, hardened as one flat block at 120 MHz. A sequencer issues one decoded 64-bit operation a cycle from a 512x64 program SRAM. Each operation reads two operands from six 512x32 banks (four interleaved data banks and two coefficient banks), multiplies them and adds the product into one of four 40-bit accumulators, which are rounded to binary32 only when stored. Samples and configuration packets arrive on a 32-bit valid/ready stream, and results leave on another, both on an asynchronous fabric clock. A 128-tap FIR delivers an output every 130 cycles.

<img src="runs/kauai_dsp_routed.png" width="640" alt="routed kauai_dsp: program and coefficient SRAMs on the north edge, data SRAMs on the south edge, the datapath in the channel with its buses on Metal5 under the TopMetal1 straps">

## Targets and results

The design is **signed off**: release 1.2 is commit cc54266, and its release run R5 cloned that commit beside the locked files and ran one `make signoff` from an empty build folder. It built every stage through the ECO to GDS and the views, gave SIGNOFF PASS, and the project's own checks passed on the same database, the size check included. `signoff/pending` is empty. The figures below come from run R5 (`runs/signoff.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 8.333 ns at the slow corner with OCV | +0.144 ns | R5 |
| Hold | every corner | +0.045 ns at the fast corner, +0.131 ns at the slow one | R5 |
| Clocks | skew at port registers, slew | port skew 0.155 ns, clock slew 52 ps, all 16 items pass | R5 |
| Slew, capacitance, fanout | Liberty limits, fanout 8 | no pin over | R5 |
| FIR throughput | at most 130 cycles an output | 130 cycles | bench run `workload` |
| Size | about 30,000 cells as placed (27,000 to 33,000, `doc/plan.rst`) | 29,848 cells on the final database, -0.5%; 27,124 after placement; 24,556 at synthesis | R5, `flow/check_floorplan.tcl` |
| Outline | die at most 1,887,492 um2, about 3:1 | die 2,355.36 x 801.36 um (1,887,491 um2), core 2,335.20 x 778.68 um, 62.5% utilization | R5 |
| Macros | seven SRAMs | seven, 628,422 um2 | R5 |
| Static IR drop | 3% a rail | 0.091% (1.10 mV), fed over the TopMetal1 pins; an estimate, since it rests on the power figure below | R5 |
| Power | | 36.01 mW on the FIR workload at the typical corner (12.27 mW clock, 9.01 mW SRAMs); an estimate, since the SRAMs' share rests on their Liberty models and glitches are left out | R5 |
| DRC, LVS, antennas | clean | clean, with the kit's main and extra rules; the SRAMs enter as black boxes, by their abstracts | R5 |
| Scan | eight chains, no chain across a domain | 6 chains of 504 on `clk_core`, 2 of 313 and 314 on `clk_fab`, shifted in simulation of the final netlist | R5, `make check-netlist` |
| Slot placement | every scripted register within 5 um of its slot | 712 registers at 0.00 um | R5, `flow/check_floorplan.tcl` |
| Verification | bench, coverage, mutants, gate-level runs | 9 runs pass, 100% lines, 98.8% branches, 30 of 30 and 20 of 20 mutants, 18 of 18 gate-level items | R5, `make ci` |
| Margin for the chip's fill | none given | setup holds with up to 5% more wire capacitance on every net (+0.006 ns), and fails at 10% (-0.161 ns) | F3 on R5, `make fill-margin` |

Release 1.0 missed the size target with 33,497 cells (+11.7%). 4,525 of them were tie cells, one for every tied pin, because every flip-flop of the kit has a reset pin. The flow now shares one tie cell among at most eight nearby pins (`runs/tie_cells.rst`). No logic was added or removed to reach a size.

## Release 1.2

Release 1.2 is commit cc54266. Its run (R5 in `runs/table.rst`) cloned the commit into a new folder beside the locked files, linked an empty build folder and ran `make signoff` once, from 18:16 to 20:06 UTC on 2026-12-20 (1 h 50 min at 8 threads).

- `make signoff`: **SIGNOFF PASS** (30 passed, `lock` included; frozen, rebuilt, levels and faults not applicable), with `record` 16 of 16 against the row of `runs/signoff.csv` that runs N1 and N1b had written, all within the command's 2%.
- Own checks on the same database: floorplan, scan, slot and size targets, scan shift through all eight chains, the four-state reset check and the read-back of the views at both corners pass.
- `signoff run signoff/kauai_dsp.toml --release`, run after it on the same build: **SIGNOFF PASS** (30 passed, release bars met, `record` 16 of 16). Its DRC left the kit's extra rules out, as the command does for a release of over 10,000 cells; the `make signoff` run above ran them and passed.
- `signoff run signoff/kauai_dsp.toml --record` on the same build, beside the `--release` run (run R5b): **SIGNOFF PASS** (29 passed, `record` not applicable while writing), and it wrote R5's figures to `runs/signoff.csv`, which this repository holds.
- Open items: none in `signoff/pending`. The limits of what was checked, the block's missing fill among them, are listed under Status.

Release 1.2's design differs from release 1.1's in its ECO stage alone, which now repairs setup to a margin of 0.25 ns so that the chip's fill has room (`runs/fill_margin.rst`): setup went from +0.064 to +0.144 ns, with 40 more cells. The commits up to cc54266 also added the density and fill-margin reports and gave the two netlist checks a shared set-up file, with which R5's own checks ran. The port-cell report (`make port-cells`) and the documents were added after cc54266 and change no input of a flow stage or check. Release 1.1 (commit 3d9978d, run R3) was built in two invocations at two commits; run R4 then rebuilt its design with one `make signoff` from an empty build at 664ad6c and gave SIGNOFF PASS with every figure equal, and `--release` passed on it as well. Release 1.0 (commit 27fd0d2, run R2) fails the size check that was added after it. Release 1.2 replaces both.

## RTL freeze

The RTL is frozen at commit b523b8b (`rtl/` has not changed since). At that commit synthesis gives 24,556 cells (22,115 without buffers and ties) and 3,651 flip-flops. The outline was derived at 53% utilization from the first synthesis: core 2,335.20 x 778.68 um and die 2,355.36 x 801.36 um.

## Status

Closed: the specification and plan with the review table, the reference model, the RTL at full size, the testbench with coverage and mutants, constraints of both modes, the flow from synthesis through clock trees, routing, the ECO stage and GDS, the hand-off views with their read-back, the netlist checks of scan shift and four-state reset, and the size target. Setup closed through two changes, each recorded in `runs/`: repair at global route with wire capacitances fitted to the extraction (`runs/wire_parasitics.rst`, `runs/correlation.rst`), and the ECO stage in the hand-off chain, which repairs against the extraction and routes the clock trunk again whole (`runs/eco.rst`). The size closed by sharing tie cells (`runs/tie_cells.rst`).

Limits of what was checked, as the sign-off command and our scripts report them:

- Setup closes with 144 ps to spare, inside the accumulate loop (`accumulator[2].exponent[7]` to `accumulator[2].mantissa[27]`), and hold with 45 ps at the fast corner on the input stream's data. The worst setup path carries a chain of ten `sg13g2_buf_1` cells (`rebuffer16661` down to `rebuffer16653`, then `rebuffer16457`; 1.12 ns at the slow corner) left by timing repair. A timing session on R5's database, not committed, found that they serve no hold need (the shortest path through them has +1.32 ns of hold slack at the fast corner) and that all ten lie within 9 um of each other, so they are delay only. Taking such chains out is the next step for setup margin and was not done.
- Sign-off's DRC does not check density, and the GDS carries no fill. The kit's density deck (`make density-report`, report D2 on run R5's GDS) finds every layer but GatPoly below its global minimum, so the chip's fill step must fill inside the outline (`runs/density.rst`). That fill's capacitance is not in the block's timing: setup holds to about 5% more wire capacitance on every net, judged by a uniform factor, which real fill is not (`runs/fill_margin.rst`). The SRAMs are black boxes to DRC and LVS.
- The RTL proof rests on 20,000 random cycles for 2 of 12,235 compare points. Equivalence and the RTL proof compare with `scan_en` and `scan_mode` low only.
- Crossings did not search the shift mode, and power leaves glitches out.
- The flow's own timer counts antenna diodes in a net's fanout, and sign-off does not, so the flow's reports can show a net with a diode over eight loads that sign-off passes.
- The size check reads "about 30,000" as within 10%, a reading of ours that the requirements do not state.
- Gate-level runs start registers at random values. A bench fault that took a power-up word as output showed at one seed only, after a netlist change (`runs/signoff.rst`).
- The port figures of the views check count from the midpoint of the Liberty's shortest and longest clock paths, an approximation of the mean arrival (`doc/integration.rst`).

## Layout of the repository

| Deliverable | Where |
|---|---|
| RTL, one module per file, top `kauai_dsp` | `rtl/` |
| testbench, one top module with nine runs | `tb/`, cases in `tests/cases/` |
| reference model, assembler and case generator | `model/` |
| constraints of the modes `func` and `shift` | `constraints/` |
| synthesis, scan, floorplan, power grid, placement, clock tree, routing, fill and ECO scripts | `flow/` |
| slice placement script | `flow/slices.tcl` |
| netlist checks (scan shift, four-state reset), fill timing, buffer chains, density and the parasitic correlation | `scripts/` |
| sign-off configuration, locked limits, pending list | `signoff/` |
| plan, interface specification, review table, integration notes | `doc/` |
| run tables, run records, sign-off record, layout pictures | `runs/` |
| GDS, LEF, slow and fast Liberty, netlist, SPEF, SDC | built by `make views` into `build/views/` |

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Yosys with its built-in slang frontend, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3.

## Commands

| Command | Does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants, the flow through global placement with its checks, and sign-off's early checks |
| `make place` | synthesis, floorplan, scan, power grid, slices and placement, each stage keyed on its inputs' content |
| `make eco`, `make gds`, `make views` | clock trees, routing, fill, the ECO stage, GDS and the hand-off views in `build/views/` |
| `make signoff` | the whole flow, the whole sign-off run and our own checks on the database after the ECO, fill timing, buffer chains and density included |
| `make check-floorplan`, `make check-netlist`, `make views-check` | floorplan, scan and slot targets; scan shift and four-state checks; the views read back against the port budgets |
| `make check-size-faults` | the size check on the final database with a wrong target, which must fail |
| `make fill-timing`, `make fill-timing-faults` | setup and hold of the final database in both modes with its fill extracted as grounded metal; the fault run raises every capacitance by 20% and must fail |
| `make buffer-chains` | the chains of three or more buffers on the final database, failing on one that only adds delay |
| `make density-report` | the kit's density deck on the hand-off GDS, failing on a filled layer outside its bounds |
| `make fill-margin` | setup and hold of the final database with 0 to 20% more wire capacitance on top of the block's fill, for what the chip adds above it |
| `make port-cells` | the cells behind the signal ports of the final database |
| `make picture-routed` | the routed layout picture from the hand-off GDS |
| `python3 model/gen_cases.py` | regenerates the bench cases from the model |
