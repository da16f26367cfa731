# Alturas-FSC

Alturas-FSC is an infrared frame-store codec in IHP SG13G2. It takes 14-bit frames of a 160x120
microbolometer readout on its west pads, corrects every pixel with per-pixel gain, offset and
temperature drift tables, replaces flagged defects, and codes each frame losslessly against the
previous one in 8x8 tiles, with one of five predictors per tile, Rice codes and a raw fallback. Tiles
that match the stored frame within a threshold go out as skip flags. The coded stream leaves as
16-bit words on the east pads, and a serial register ring on the north pads configures the chip.
The chip has 72 pads around one flat core of 26,500 logic cells and ten SRAM macros, and runs at
88 MHz.

<img src="runs/layout_final.png" width="320" alt="routed chip">

The picture shows the routed chip of run flow_3: the north row of four correction table macros,
the south row of the fourth table bank and the three reference banks, and the two band SRAMs in the
middle columns above ``u_ref0`` and ``u_ref1``, with cell density and wires drawn over them.

## Status

The design is **not signed off**. `make signoff`, run as one command from a fresh clone with an
empty `HOME` (run flow_3, commit 60dd552), builds a routed, filled GDS with seal ring and the
hand-off views and runs the full sign-off and the own checks on it. 25 sign-off checks pass,
among them functional and BIST timing at every corner, the bench on the RTL and both netlists,
the register-by-register comparison of the final netlist with the RTL, coverage, mutants, power,
IR drop, routing, crossings and LVS. Open are shift-mode hold at the pixel inputs and reset
removal from `rst_n` in shift mode, a few slew and capacitance misses, clock-pin slew on 17 pins,
core_clk insertion delay and skew, and the static-scene power ratio; each stands in
`signoff/pending` with its figure. flow_3's drc failed on 8 fill squares off the drawing grid and
its power check failed to read the bench's SAIF. Commits after flow_3 mend both and balance the
clock in one ECO pass; they were checked on flow_3's database as runs/flow_3.rst records (drc
passes, insertion 3.370 ns and register skew 0.586 ns), not yet in a full run.

**RTL freeze.** The RTL is frozen at commit 56ada4e. A later RTL change needs a reason from a
report, a review finding or a failing test, named in its commit message. One has been made since:
commit 9ef2ef4 holds the SRAM enables low in test mode, for the netlist runs of `hard_reset` that
failed in run flow_2.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 88 MHz (11.36 ns), slow corner | +1.075 ns in func and bist, extracted (sign-off slack) | flow_3 |
| Hold | met at slow and fast | func and bist +0.028 ns (fast); shift -0.627 ns at the pixel inputs and removal -0.335 ns from `rst_n`: missed | flow_3 |
| Insertion delay | at most 3.5 ns from the pad | core_clk 3.671 ns: missed; pix_clk 1.387 ns, ring_clk 1.912 ns, extracted | flow_3 |
| Skew | at most 0.6 ns | core_clk 0.887 ns func, 1.158 ns shift, extracted: missed; pix_clk 0.265, ring_clk 0.307 | flow_3 |
| Band cycles, first to last word | at most 1,408 | 1,310 | bench workload |
| Band latency, last pixel to first word | at most 16 core cycles | 12 | bench workload |
| Logic cells (sign-off count) | about 31,000 | 26,458 at NUM_PREDICTORS = 5 | flow_3 (synthesis) |
| Core utilization | 53% | 52.6% (cells and macros over the core) | flow_3 |
| Flops behind a clock gate | at least 90% | 98.0% of 6,011 | flow_3 |
| Idle power / full load | at most 15% | 2.49 mW, 11.9% | flow_3 |
| Static scene power / full load | at most 50% | 10.87 mW, 52.0%: missed | flow_3 |
| SRAM idle power / full load | at most 5% each | 2.89% worst (``u_tab4``) | flow_3 |
| Full-load power | reported | standard cells 20.90 mW (typical, extracted) | flow_3 |
| Static IR drop at 1.25 x full load | at most 2% (1.6% at the workload) | passes sign-off's ir check; 0.89% on VDD at the BIST activity | flow_3 |
| Scan chains | four, shift on the final netlist | 1,498, 1,499, 1,499 and 1,499 flops shift through | flow_3 |
| DRC, LVS | clean | LVS clean; density clean; 8 ``metal1_filler_Offgrid`` markers: missed | flow_3 |

The power figures of flow_3 come from `make power-figures` run again on its database once the
SAIF reading was mended (commit a3d050e); in the command itself that check failed to run. Sign-off's
own figures are in `build/signoff/fsc_chip/` after a run.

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
