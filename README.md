# Alturas-FSC

Alturas-FSC is an infrared frame-store codec in IHP SG13G2. It takes 14-bit frames of a 160x120
microbolometer readout on its west pads, corrects every pixel with per-pixel gain, offset and
temperature drift tables, replaces flagged defects, and codes each frame losslessly against the
previous one in 8x8 tiles, with one of six predictors per tile, Rice codes and a raw fallback. Tiles
that match the stored frame within a threshold go out as skip flags. The coded stream leaves as
16-bit words on the east pads, and a serial register ring on the north pads configures the chip.
The chip has 72 pads around one flat core of 32,100 logic cells and ten SRAM macros, and runs at
88 MHz.

<img src="runs/layout_final.png" width="320" alt="routed chip">

The picture shows the routed chip of run flow_5 (commit a000217): the north row of four correction
table macros, the south row of the fourth table bank and the three reference banks, and the two
band SRAMs in the middle columns above ``u_ref0`` and ``u_ref1``, with cell density and wires drawn
over them.

## Status

The design is **not signed off**, and release 1.0 is not made. Run flow_5, one `make signoff`
from a fresh clone of commit a000217 with an empty `HOME` (2 h 47 min at 8 threads), built the
filled GDS with seal ring and the hand-off views and ended in **SIGNOFF FAIL**. Every timing item of
sign-off passes in every mode and corner: func and bist setup and hold, and shift-mode hold and
removal, which flow_4 missed. 25 sign-off checks pass, among them DRC, LVS, routing,
antennas, IR drop, power, the bench on the RTL and both netlists with BIST and planted faults,
the proof that the final netlist equals the synthesised one, coverage and mutants. Open, each on
a row of `signoff/pending`:
clock-pin slew on 2 pins (195.5 ps at typical, limit 150), one capacitance miss in shift mode on
the scan enable's fanout tree (312.6 fF, limit 300), and the own check of clock skew (0.624 ns in
func, 0.886 ns in shift, limit 0.6). Three checks failed: `slack` only on its rule that a pending
row with nothing under it must go (the flow_4 row stood in the run's commit and is removed now);
`record`, since the figures had moved (`runs/signoff.csv` now holds flow_5's); and `rtl`, which
reported 549 registers as differing from the RTL through 66 registers that synthesis merged,
although the synthesised netlist is identical to flow_4's, which passed it, and `equiv` proves the
final netlist equal to that netlist. runs/flow_5.rst gives each miss with its cause.

**RTL freeze.** The RTL is frozen at commit 56ada4e. A later RTL change needs a reason from a
report, a review finding or a failing test, named in its commit message. Since then commit
9ef2ef4 holds the SRAM enables low in test mode (netlist runs of `hard_reset` failed in flow_2),
commit 1478d71 sets six predictors (the size target) and commit 02a6b7b quiets the correction's
read pipeline, the drift settings and the skip flags (the static-scene power target).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 88 MHz (11.36 ns), slow corner | +0.536 ns in func and bist, extracted; typical +2.956, fast +4.207 | flow_5 |
| Hold | met at slow and fast | func and bist +0.028 ns (fast); shift hold +0.042 ns (fast) and removal from `rst_n` +0.121 ns (fast), +0.598 ns (slow) | flow_5 |
| Insertion delay | at most 3.5 ns from the pad | core_clk 3.355 ns, pix_clk 1.331 ns, ring_clk 1.852 ns, extracted | flow_5 |
| Skew | at most 0.6 ns | core_clk 0.624 ns func and bist, 0.704 ns with the SRAM clock pins, 0.886 ns in shift: missed; pix_clk 0.237, ring_clk 0.245 | flow_5 |
| Clock-pin slew | at most 150 ps at typical | 195.5 ps on 2 of 6,076 pins: missed | flow_5 |
| Band cycles, first to last word | at most 1,408 | 1,310 | flow_5 (bench) |
| Band latency, last pixel to first word | at most 16 core cycles | 12 | flow_5 (bench) |
| Logic cells (sign-off count) | about 31,000 | 32,113 at NUM_PREDICTORS = 6 | flow_5 (synthesis) |
| Core utilization | 53% | 52.3% (cells and macros over the core) | flow_5 |
| Die area | at most 16,467,364 um2 | 16,467,364 um2 (4,058 um square) | flow_5 |
| Flops behind a clock gate | at least 90% | 98.1% of 6,076 | flow_5 |
| Idle power / full load | at most 15% | 2.69 mW, 13.4% | flow_5 |
| Static scene power / full load | at most 50% at 90% or more of tiles skipped | 9.51 mW, 47.3% at 90.7% skipped; the still scene (98.0% skipped) 8.67 mW, 43.1% | flow_5 |
| SRAM idle power / full load | at most 5% each | 2.89% worst (``u_tab4``) | flow_5 |
| Full-load power | reported | standard cells 20.10 mW (typical, extracted); whole chip 65.78 mW (sign-off power check) | flow_5 |
| Static IR drop at 1.25 x full load | at most 2% | 0.26% (sign-off's ir check); 0.80% VDD, 0.62% VSS at the BIST activity | flow_5 |
| Electrical | no pin over a limit | one in shift mode: ``fanout14877`` (scan enable tree) at 312.6 fF (limit 300): missed | flow_5 |
| Scan chains | four, shift on the final netlist | 4 x 1,515 flops shift through | flow_5 |
| DRC, LVS | clean | clean | flow_5 |

The power figures are at the typical corner on the final database with its extracted SPEF; the
windows and the split by unit and clock subtree are in runs/flow_5.rst and runs/power_split_5.rst.
Sign-off's own figures are in `build/signoff/fsc_chip/` after a run.

## Hand-off views

`make views` writes, from the final database, into `build/flow/views/`: `fsc_chip.gds` (the
filled GDS with seal ring), `fsc_chip.lef` (abstract), `fsc_chip_{slow,typ,fast}.lib` (Liberty
per corner, each in its own session), `fsc_chip.v` and `fsc_chip_power.v` (netlist without and
with supply pins), `fsc_chip_{slow,typ,fast}.spef` (extracted once, capacitance scaled per
corner) and `fsc_chip_{func,shift,bist}.sdc`. `make signoff` builds them first. `make pad-order`
writes doc/pad_order.rst from the final database, and the floorplan check fails when it and the
placed pads disagree.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `fsc_chip` holds the pads and `u_core` |
| `tb/`, `tests/` | self-checking chip testbench; `tests/gen_cases.py` writes its inputs into `tests/cases/` |
| `model/` | bit-exact reference model of correction, coder and decoder |
| `constraints/` | SDC per mode: `func.sdc`, `shift.sdc`, `bist.sdc` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and `flow.mk` |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `doc/` | specification: plan, interface, pad order, integration notes, design review |
| `runs/` | run records, report excerpts and the layout picture |

## Tools

The project needs the installed `signoff` command (the sign-off of record), Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2
kit in `$PDK_ROOT`. Only SIGNOFF PASS from `signoff run signoff/fsc_chip.toml` counts as signed
off.

## Use

- `make ci` is the test command, and `.ci/run` calls it: the model's self-test, the testbench and
  mutants through sign-off, the flow through global placement with its gate, the early sign-off
  run on the placed database, and the floorplan check.
- `make place report` builds the flow to a placed database in `build/flow/` and reports timing in
  every mode.
- `make signoff` rebuilds every stage to the GDS and the hand-off views, then runs the sign-off
  command and the own checks (`make own-checks`: utilization, clock targets, scan shift, four-state,
  power figures, gated flops). The memory BIST of all ten macros on the final netlist is the
  sign-off command's gate-level simulation of the bench's bist run.
- After `make signoff`: `make power-split` splits the power by unit and clock subtree,
  `make interface-timing` gives the board and tester slacks of doc/integration.rst, and
  `scripts/worst_paths` and `make run-excerpts` write the excerpts kept in `runs/`.

`build/` is a work folder and is not committed.
