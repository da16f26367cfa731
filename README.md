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

The picture shows the routed chip of release run flow_8 (commit 089546a): the north row of four
correction table macros, the south row of the fourth table bank and the three reference banks, and
the two band SRAMs in the middle columns above ``u_ref0`` and ``u_ref1``, with cell density and wires
drawn over them.

## Status

**Release 1.0 is commit 089546a** (tag `v1.0`), and it is **not signed off**: its release run,
flow_8, one `make signoff` from a fresh clone of that commit with an empty `HOME` (8 threads),
built the filled GDS with seal ring and the hand-off views and ended in **SIGNOFF OPEN**: 29 checks
pass, and the one open check, `rtl`, is on the pending list as a fault of the sign-off command.
The passing checks include timing in every mode and corner, clocks, electrical, DRC (the kit's
deck as at its release), LVS, routing, antennas, IR drop, power, the bench on the RTL and both
netlists with BIST and planted faults, the proof that the final netlist equals the synthesised
one, coverage and mutants. Every target of the specification in the table below is met in that
run, and every own check passes (utilization, clock targets, scan shift, four-state, power
figures, gated flops). Only SIGNOFF PASS is signed off, so the chip stays unsigned until the
`rtl` row closes.

The `rtl` check is open as a fault of the sign-off command (`tool:` row in `signoff/pending`):
inside the full run it reported 550 of 6,078 registers as differing from the RTL, through 66
registers that synthesis merges, after reading both designs a second time in an optimised form,
while the same check run alone on the same netlist, RTL and configuration proves every register
(flow_8 in 150 s; flow_7 in 132 s, flow_6 in 134 s, flow_5 in 82 s). `make rtl-alone`, which
`make signoff` then ran after the full run, stood in for it and passed in flow_8. The full run's
`equiv` check proves the final netlist equal to the synthesised one. Tried again on flow_8's
database, a whole run with `patience = 10` reported the same 550 registers, and runs of the rtl
check beside one to three other checks, gatesim among them, passed (runs/flow_8.rst). Run flow_9
then tested whether the check fails only when the machine is shared: one `make signoff` from a
fresh clone of commit 053d41b (release 1.0's design, with the row and `make rtl-alone` taken out),
with the machine to itself from start to end, ended in SIGNOFF FAIL on the same 550 registers after
3,163 s, with every other check passed. The check alone on its database passed in 113 s
(runs/flow_9.rst). The row came back, and `make signoff` ran `make rtl-alone` again until repair_flow_2 (below). On the
shutdown's database the check passed in partial runs beside the logic group (135 s) and beside
the function and logic groups (1,469 s, at ABC's low conflict limit, without the second reading),
so its verdict follows what else the same run does (runs/rtl_check_shutdown.rst). No release
1.0.1 was named, since flow_9, the run that was to be release 1.0's sign-off of record, did not
end in SIGNOFF PASS. The kit's
DRC deck with its extra rules, which sign-off leaves out above 10,000 cells, passed on the release
GDS in a run of its own (runs/drc_extra_8.txt). runs/flow_8.rst gives the run, its figures and
what did not run; every flow_9 figure equals flow_8's.

**RTL freeze.** The RTL is frozen at commit 56ada4e. A later RTL change needs a reason from a
report, a review finding or a failing test, named in its commit message. Since then commit
9ef2ef4 holds the SRAM enables low in test mode (netlist runs of `hard_reset` failed in flow_2),
commit 1478d71 sets six predictors (the size target) and commit 02a6b7b quiets the correction's
read pipeline, the drift settings and the skip flags (the static-scene power target).

**Towards release 1.1.** Main holds a power recovery that stops the whole `core_clk` tree between
frames behind one master gate (doc/plan.rst, section Clock shutdown between frames): the wake and
sleep control `clock_sleep`, the pixel input's and register ring's wake outputs, the second bench
`sleep_tb` for the shutdown's races and resets, the tree script that places the master gate at
the trunk head and builds the always-on and `out_clk` branches and an own leaf for each SRAM, the
ECO that keeps the tree's levels, and the documents. The release bench is unchanged and passes on
this RTL (runs/shutdown_rtl_1.rst). Development runs of the whole layout were made beside other
work, and none is a release run: shutdown_flow_1 and shutdown_flow_2 missed clock targets and
shift-mode hold (runs/shutdown_flow_1.rst, runs/shutdown_flow_2.rst), and shutdown_flow_3 met every
target with the design before the repairs below (runs/shutdown_flow_3.rst).

**Design repairs.** Main also holds these repairs of the shutdown design, each with a test that
failed before it:

- A pixel waits in the FIFO read register until its table word has returned, so a frame that
  follows an aborted frame after four low edges is corrected with its own words (third bench
  `repair_tb`, run `abort_gap`).
- A frame aborted before its first pixel is counted in `FRAME_COUNT` and the frame number
  (`empty_frame`).
- Either reset during BIST, `rst_n` or the soft reset, holds both SRAM enables low around the
  change of `A_BIST_EN`, because its flop and guard stages have no reset and follow the cleared
  broadcast stage on `core_clk` edges (`bist_reset`, `bist_hard_reset`).
- The coded-output registers take the soft reset through their D inputs, and the own check
  `soft_reset_timing` times the soft reset's assertion through the clear arcs to the SRAM pins, the
  pads and the registers outside it (it found -0.54 ns before the repair).

repair_flow_2 (runs/repair_flow_2.rst), a development run built from the RTL of commit 98d11ed
with the flow of commit 404c537 to the filled GDS and views, lays out main as it stands. Its ECO is
the flow's own stage, which now also takes stages out of late clock branches judged against the
median arrival and sizes the soft reset's buffer tree (commits 2ee689a, e904464, 019a774 and
404c537). No ECO script or patch outside the flow exists, so none was left behind. Its sign-off
run ended in **SIGNOFF PASS**, with all 29 checks passed. It is a development run beside other work, not `make signoff` from a clean checkout, so the chip is still not signed off. The `rtl` check passed inside both full runs of repair_flow_2, so
its `tool:` row is out of `signoff/pending` and `make signoff` no longer runs `make rtl-alone`. Every
own check passed but `clock_targets`, whose plan-level aim for the SRAM clock lead misses at
`u_ref0` (0.089 ns against 0.20 ns within 0.1 ns, pending row); the specification's insertion and
skew targets are met. `soft_reset_timing` passed with its worst clear path at +1.609 ns setup and
+0.671 ns hold. Every target of the specification is met in that run (right-hand column below).
Its standard-cell power is 19.71 mW at full load, 9.39 mW in the static scene, 8.50 mW in the
still scene and 0.37 mW idle, 0.65 mW on average at 60 Hz. Release 1.1 is named only from its own
release run, one `make signoff` from a clean checkout with the machine to itself, which has not
been made.

**Power figures' precision.** Release 1.0's power figures below were read from reports at the
tool's default three significant digits, with the standard cells taken as the total less pads and
macros, so each carries a rounding of up to about 0.05 mW. scripts/power_figures now reads reports
with eight digits and sums the standard-cell groups. Release 1.0 rebuilt from its commit and read
this way gives 20.12 mW at full load, 9.55 mW static, 8.63 mW still and 2.75 mW idle (13.7%)
(runs/shutdown_flow_3.rst); every target stays met, and the table keeps the figures of the release
run as recorded.

| Target | Specification | Release 1.0 (flow_8) | Main (repair_flow_2) |
|---|---|---|---|
| Core clock, setup | 88 MHz (11.36 ns), slow corner | +0.488 ns in func and bist, extracted; typical +2.971, fast +4.215 | +0.226 ns in func and bist (sign-off, `pix_line_valid` into the pixel FIFO); typical +2.686, fast +4.047 |
| Hold | met at slow and fast | func and bist +0.029 ns (fast), +0.197 ns (slow); shift hold and removal +0.062 ns (fast), +0.145 ns (slow) | func and bist +0.040 ns (fast, `out_valid` at the board), +0.252 ns (slow); shift +0.066 ns (fast), +0.205 ns (slow) |
| Insertion delay | at most 3.5 ns from the pad | core_clk 3.140 ns to the registers, 3.244 ns to the latest SRAM clock pin; pix_clk 1.332 ns, ring_clk 1.818 ns, extracted | core_clk 3.360 ns to the registers; pix_clk 1.458 ns, ring_clk 1.968 ns |
| Skew | at most 0.6 ns | core_clk 0.449 ns in func, bist and shift, 0.594 ns with the SRAM clock pins; pix_clk 0.235, ring_clk 0.234 | core_clk 0.583 ns, 0.588 ns with the SRAM clock pins; pix_clk 0.201, ring_clk 0.279 |
| Clock-pin slew | at most 150 ps at typical | 83.9 ps worst, no pin over | 93.8 ps worst at typical, no pin over |
| Band cycles, first to last word | at most 1,408 | 1,310 (bench) | 1,310 (bench) |
| Band latency, last pixel to first word | at most 16 core cycles | 12 (bench) | 12 (bench) |
| Logic cells (sign-off count) | about 31,000 | 32,113 at NUM_PREDICTORS = 6 (synthesis) | 32,173 at NUM_PREDICTORS = 6 |
| Core utilization | 53% | 52.3% (cells and macros over the core) | 52.3% |
| Die area | at most 16,467,364 um2 | 16,467,364 um2 (4,058 um square) | 16,467,364 um2 |
| Flops behind a clock gate | at least 90% | 98.1% of 6,076 | 99.4% of 6,106 |
| Idle power / full load | at most 15% | 2.69 mW, 13.4% | 0.37 mW, 1.9% |
| Static scene power / full load | at most 50% at 90% or more of tiles skipped | 9.51 mW, 47.3% at 90.7% skipped; the still scene (98.0% skipped) 8.67 mW, 43.1% | 9.39 mW, 47.7% at 90.7% skipped; still scene 8.50 mW, 43.1% |
| SRAM idle power / full load | at most 5% each | 2.89% worst (``u_tab4``) | 2.90% worst (`u_tab4`) |
| Full-load power | reported | standard cells 20.10 mW (typical, extracted); whole chip 65.72 mW (sign-off power check) | standard cells 19.71 mW (typical, extracted); whole chip 65.23 mW (sign-off power check) |
| Static IR drop at 1.25 x full load | at most 2% | 0.25% (sign-off's ir check); 0.78% VDD, 0.62% VSS at the BIST activity | 0.25% (sign-off's ir check); 0.82% VDD, 0.64% VSS at the BIST activity |
| Electrical | no pin over a limit | none over a limit in any mode or corner | none over a limit in any mode or corner |
| Scan chains | four, shift on the final netlist | 4 x 1,515 flops shift through | 4 chains of 1,520 to 1,521 flops shift through |
| DRC, LVS | clean | clean (the kit's DRC deck as at its release); clean with its extra rules too, in a run of its own on this GDS (runs/drc_extra_8.txt) | clean (the kit's deck as at its release); the extra rules were not run on this GDS |
| Final netlist against the RTL | proved | open inside the full sign-off run; the same check alone proves every register (`tool:` row) | proved inside the full sign-off run (6,229 of 6,229 registers) |

The power figures are at the typical corner on the final database with its extracted SPEF; the
windows are in runs/flow_7.rst (flow_8 repeats flow_7's design and figures), and the latest split by
unit and clock subtree, of flow_7, in runs/power_split_7.rst.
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
| `tb/`, `tests/` | self-checking chip testbench of release 1.0; `tests/gen_cases.py` writes its inputs into `tests/cases/`; `tb/sleep/` the second bench, for the clock shutdown; `tb/repair/` the third bench, for frames that follow an aborted frame, frames without a pixel and either reset during BIST |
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
  mutants through sign-off, the third bench at two predictors, the flow through global placement with its gate, the early sign-off
  run on the placed database, and the floorplan check.
- `make place report` builds the flow to a placed database in `build/flow/` and reports timing in
  every mode.
- `make signoff` rebuilds every stage to the GDS and the hand-off views, then runs the sign-off
  command and the own checks (`make own-checks`: utilization, clock targets, scan shift, four-state,
  power figures, gated flops, soft-reset timing, which times the soft reset's clears into the SRAM pins,
  output pads and registers outside it, and the third bench at two predictors). The memory BIST of all ten macros on the final netlist is the
  sign-off command's gate-level simulation of the bench's bist run.
- After `make signoff`: `make power-split` splits the power by unit and clock subtree,
  `make interface-timing` gives the board and tester slacks of doc/integration.rst, and
  `scripts/worst_paths` and `make run-excerpts` write the excerpts kept in `runs/`.

The second and third benches are `[[extra_bench]]` tables of `signoff/fsc_chip.toml`. Sign-off's
bench check runs the release bench alone, while its coverage and mutants checks run all three, so
`signoff run signoff/fsc_chip.toml --only coverage` is the quick way to run `sleep_tb` and
`repair_tb`. Both include `tb/common/chip_bench.svh`, which holds what they share: the register map,
clocks, pixel jobs, ring access, resets, expected frames and the run's start and end. The third
bench has eight runs there. Sign-off builds its mutants at the chip's default parameters, so
`scripts/bench_predictors` (`make bench-predictors`, in CI and among the own checks) builds the third
bench with Verilator at `NUM_PREDICTORS` = 2, through the define of that name in
`scripts/fsc_chip_ports.svh`, and runs `bist_hard_reset` with seeds 3 and 4:

| Run | What it checks |
|---|---|
| `+test=abort_gap` | a frame four to six low edges after one aborted after 0 to 8 pixels or by a line error, with the tree stopped, waking or running, and a frame four to six low edges after a whole frame and after BIST; every pixel corrected with its own table word |
| `+test=empty_frame` | a whole frame, a frame with `pix_frame_valid` high for 1 to 6 edges and no pixel, and a whole frame: `FRAME_COUNT`, `ERROR_COUNT`, `ERROR_STATUS`, frame numbers and key flags |
| `+test=bist_reset +seed=1`, `+seed=2` | a soft reset at five points of a BIST run, then a table reload, a frame and a whole BIST; the SRAM models stop the run when an enable is high next to a change of `A_BIST_EN` |
| `+test=bist_hard_reset +seed=1`, `+seed=2`; `+seed=3`, `+seed=4` at two predictors | `rst_n` at its shortest length at six points spread over 15,000 cycles of a BIST run started with `ENABLE` at 1, `pix_clk` running or stopped; after each, `ID`, the registers and counters at their reset values, a table reload, a refused frame and a key frame, and at the end a whole BIST; the SRAM models stop the run when an enable is high next to a change of `A_BIST_EN` |
| `+test=reset_outputs` | `rst_n` at its shortest length at the band start and at words 2, 150 and 400 of a band stream, with `out_valid`, `out_band_start` and `out_data` at 0 within 1 ns and while `rst_n` is low; the soft reset at three points of a stream, with the outputs at 0 within eight core cycles until the write of 0; after each, a band frame coded correctly |
| `+test=bist_faults +sram_fault=25a` | three BIST runs with stuck cells in `u_tab1`, `u_tab3`, `u_tab4`, `u_ref1` and `u_band1`: `bist_done`, `bist_fail` and `BIST_STATUS` naming exactly those macros, and the result cleared by `rst_n` and by the soft reset |

`build/` is a work folder and is not committed.
