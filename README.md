# Alturas-FSC

Alturas-FSC is an infrared frame-store codec in IHP SG13G2. It takes 14-bit frames of a 160x120
microbolometer readout on its west pads, corrects every pixel with per-pixel gain, offset and
temperature drift tables, replaces flagged defects, and codes each frame losslessly against the
previous one in 8x8 tiles, with one of five predictors per tile, Rice codes and a raw fallback. Tiles
that match the stored frame within a threshold go out as skip flags. The coded stream leaves as
16-bit words on the east pads, and a serial register ring on the north pads configures the chip.
The chip has 72 pads around one flat core of 26,000 logic cells and ten SRAM macros, and runs at
88 MHz.

<img src="runs/layout_final.png" width="320" alt="routed chip">

The picture shows the routed chip of run flow_2: the north row of four correction table macros,
the south row of the fourth table bank and the three reference banks, and the two band SRAMs in the
middle columns above ``u_ref0`` and ``u_ref1``, with cell density and wires drawn over them.

## Status

The design is **not signed off**. `make signoff` builds a routed, filled GDS with seal ring and runs
the full sign-off and the own checks on it (run flow_2, commit 3d43801). Functional and BIST timing
pass at every corner, and the bench, coverage, mutants, power, IR drop, routing and crossings pass.
The open items are shift-mode hold at the pixel inputs, slew and capacitance on some routed nets,
clock skew after routing, Metal1 density in 31 windows, the static-scene power ratio, two hard-reset runs that fail on the
netlists though they pass on the RTL, and the sign-off's comparison of the netlist with the RTL.
Each stands in `signoff/pending` with its figure.

**RTL freeze.** The RTL is frozen at commit 56ada4e. A later RTL change needs a reason from a
report, a review finding or a failing test, named in its commit message.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 88 MHz (11.36 ns), slow corner | met in func and bist at every corner, extracted (sign-off slack) | flow_2 |
| Hold | met at slow and fast | met in func and bist; shift -1.193 ns at the pixel inputs: missed | flow_2 |
| Insertion delay | at most 3.5 ns from the pad | core_clk 3.286 ns, pix_clk 1.394 ns, ring_clk 1.917 ns, extracted | flow_2 |
| Skew | at most 0.6 ns | core_clk 0.881 ns extracted (0.350 ns at the tree): missed; pix_clk 0.270, ring_clk 0.336 | flow_2 |
| Band cycles, first to last word | at most 1,408 | 1,310 | bench workload |
| Band latency, last pixel to first word | at most 16 core cycles | 12 | bench workload |
| Logic cells (sign-off count) | about 31,000 | 26,141 at NUM_PREDICTORS = 5 | flow_2 (synthesis) |
| Core utilization | 53% | 52.5% (cells and macros over the core) | flow_2 |
| Flops behind a clock gate | at least 90% | 98.0% of 6,015 | flow_2 |
| Idle power / full load | at most 15% | 2.59 mW, 12.6% | flow_2 |
| Static scene power / full load | at most 50% | 10.67 mW, 51.8%: missed | flow_2 |
| SRAM idle power / full load | at most 5% each | 2.89% worst (``u_tab4``) | flow_2 |
| Full-load power | reported | standard cells 20.60 mW (typical, extracted) | flow_2 |
| Static IR drop at 1.25 x full load | at most 2% (1.6% at the workload) | passes sign-off's ir check; 0.91% on VDD at the BIST activity | flow_2 |
| Scan chains | four, shift on the final netlist | 1,499, 1,500, 1,500 and 1,500 flops shift through | flow_2 |
| DRC, LVS | clean | LVS clean; DRC clean but for the bond pads' noted Pad.fR markers and 32 density windows (M1Fil.h, M2Fil.h): missed | flow_2 |

The cell count fell from 32,034 to 26,141 when the tile costs moved behind the skip decision
(runs/power_split_2.rst): one set of cost adders replaced the registers and adders of 20 tile
columns. Sign-off's own figures are in `build/signoff/fsc_chip/` after a run.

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

`build/` is a work folder and is not committed.
