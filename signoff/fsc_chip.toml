include = ["signoff/fsc_chip.limits.toml", "signoff/fsc_chip.timing.toml", "signoff/fsc_chip.setup.toml"]

# The kit's extra rules run as at a release, which leaves them out above 10,000 cells.
[decks]
extra_rules = false

# Second bench: the core clock's shutdown between frames, wake races and resets around it.
[[extra_bench]]
top = "sleep_tb"
files = ["tb/fsc_bench_pkg.sv", "tb/fsc_monitor.sv", "tb/sleep/sleep_tb.sv"]
inc = ["scripts", "tb/common"]
plusargs = [
  "+test=wake",
  "+test=ring_asleep",
  "+test=reset_asleep +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
  "+test=reset_asleep +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
  "+test=test_hold",
]

# Third bench: a frame right after an aborted frame, frames without a pixel, each reset during BIST, both
# resets during a band stream, and BIST faults in the macros that the release bench leaves clean.
[[extra_bench]]
top = "repair_tb"
files = ["tb/fsc_bench_pkg.sv", "tb/fsc_monitor.sv", "tb/repair/repair_tb.sv"]
inc = ["scripts", "tb/common"]
plusargs = [
  "+test=abort_gap",
  "+test=empty_frame",
  "+test=bist_reset +seed=1",
  "+test=bist_reset +seed=2",
  "+test=bist_hard_reset +seed=1",
  "+test=bist_hard_reset +seed=2",
  "+test=reset_outputs",
  "+test=bist_faults +sram_fault=25a",
]
