# Trochus-FEC decoder slice

`tfec_slice` is one RS-BCH super-FEC decoder slice for one OTU3 line port of an OTN framer:
a BCH(2047,1959) inner decoder, a 16-way deinterleaver in six SRAMs, an RS(1023,1007) outer
decoder with erasures, and a ring node with correction counters. It is hardened flat in ASAP7 at
930 ps (1.0755 GHz) with nine SRAM macros, register-level clock gating and operand isolation.

![routed layout](doc/img/layout.png)

## Targets and results

Figures from the layout built from commit `3a01919` (the RTL freeze; CHIEN_P = 42). The one RTL
change since, in commit `def4f9a`, leaves the synthesised netlist byte-identical, so that layout is
also the layout of the current RTL. The whole sign-off ran on commit `def4f9a` with that layout:
**SIGNOFF PASS**, 29 checks (`runs/signoff-summary.txt`, `runs/signoff.csv`). Layout and clock
figures are from `runs/layout-summary.txt`; power, gated flops, equivalence and scan flush from
`runs/checks-summary.txt` (`make power` on the routed netlist with its SPEF); layout runs and their
records in `runs/runs.rst`. `make signoff` on a clean clone of commit `04f66de` rebuilt the layout
in 50 minutes with the same DEF, netlist and SPEF byte for byte (the GDS differs only in its
timestamps), gave SIGNOFF PASS, passed the floorplan, reset, scan-flush and gated-flop checks, and
ended non-zero on the clean-line power ratio (61.9%), as it must until that target is met.

| target | requirement | result |
|---|---|---|
| core clock at SS, setup with 5% OCV | 930 ps | +70.0 ps worst setup slack (func, SS) |
| hold at SS and FF | no violation | +1.1 ps worst (FF), +15.9 ps (SS); 55 hold buffers |
| line input / client output / alarm output delay | 420 / 465 / 510 ps | met (sign-off slack, sdc, clocks) |
| ring input and output delay | 2.6 ns | met |
| scan shift | 100 MHz | met (shift mode at SS, TT, FF) |
| cells | about 50,000 | 50,187 synthesised, 55,171 placed (CHIEN_P = 42, the nearest setting) |
| outline | rectangle 1.6:1, fixed at RTL freeze | core 283.392 x 177.120 um, die 287.820 x 181.440 um |
| starting utilisation | 56% | 55.9% (plan's definition); 56.8% routed |
| SLVT share | at most 28% | 5.0% (2,766 of 55,171) |
| flops behind clock gates | at least 90% | 99.4% (7,458 of 7,506) |
| idle power (no lock) | at most 15% of full load | 9.3% (1.067 of 11.470 mW) |
| clean power (BER 1e-6) | at most 45% of full load | **61.9% (7.104 of 11.470 mW): missed** |
| static IR drop | 2% per rail | pass (sign-off ir, fed at the M9 pins) |
| throughput | at least 40.0 Gb/s | 40.281 Gb/s (bench workload) |
| register skew at SS | at most 40 ps (plan) | 17.4 ps (14.9 TT, 16.3 FF) |
| clock insertion at SS | about 350 ps (plan) | 215.2 ps |
| SRAM clock pins ahead of registers | about 50 ps (plan) | 35 to 55 ps at SS |
| DRC, LVS, routing | clean | pass (0 router markers, overflow 0) |
| equivalence | netlists equal to the RTL | synthesised and routed proved (scan held off) |
| coverage | 90% lines and branches | 99.7% lines, 97.5% branches |
| faults of the plan | each caught by its bench run | 4 of 4 (sign-off faults) |
| control outputs after reset | none unknown | 0 unknown samples, RTL and routed netlist (`make reset-sim`) |
| mutants | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 |

## Status

- Closed: full-size RTL of every unit with unit benches; bit-accurate model with tests; slice
  bench (twelve runs) with coverage and mutants at their bars; the second review of the plan
  (DR-12 to DR-14: records in use, drain after the intake closes, the `alarm_uncorr` rule), each
  case shown by its bench run and each plan fault caught by sign-off's fault check; a four-state
  reset simulation of the RTL and the routed netlist; constraints for both modes; the flow from
  synthesis to GDS and hand-off views; scan chains stitched and flushed; clock trees with the SRAM
  clocks 50 ps early; the whole sign-off passes on the routed layout in both modes at every corner.
- Not signed off as a product: clean-line power misses its limit, and stands as the project's own
  row in `signoff/pending`.
- Open:
  - clean-line power at 61.9% of full load against 45%, after three attempts (design review,
    PR-4): register-group gating (64.3% to 61.9%, adopted), a looser clock-tree skew bound (61.4%
    on a private build, not adopted: one clock pin breaks the clock-slew limit at TT), and
    placement without its timing-driven repair (no gain). The data path that handles every bit
    draws the same power clean as at full load: the clock tree (0.84 mW), the syndromes of every
    bit (1.87 mW) and the line-rate data registers (2.05 mW) set a floor near 52% for this
    architecture, so the target needs fewer line-rate register stages in the RTL.
  - hold slack at FF is +1.1 ps: met, with little margin.
  - cells: 55,171 placed against about 50,000, with CHIEN_P at its lowest accepted setting.
    u_ikes, u_ibuf, u_oera, u_ochien and u_out are more than 20% over the plan's lines; the
    specification corrects those lines with their reasons (section "Cell budget").
  - port timing assumes that the chip's clock tree clocks the registers beyond the line, client
    and alarm ports at the slice's mean register arrival (211 ps after the `core_clk` pin at SS);
    the integration notes give the slack each port group leaves for a tree that does not.
  - three surviving mutants, judged unobservable at the ports (design review, "Surviving mutants").
- RTL freeze: commit `3a01919`. Outline from 56% utilisation at 1.6:1: core 283.392 x 177.120 um,
  die 287.820 x 181.440 um. Cells: 50,187 synthesised, 55,171 placed (CHIEN_P = 42). After freeze
  an RTL change needs a reason from a report, a review or a failing test, named in its commit.
- The slice is flat: one level, so the flat timing is the level's own timing.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, unit benches, scan-flush test, sign-off function checks (design, bench, coverage, mutants, faults), placement with the early sign-off checks, floorplan and scan targets, reset simulation and equivalence of the placed netlist |
| `make all` | synthesis to placement, with picture and reports |
| `make results` | every result: layout, views, clock reports, equivalence, scan flush, gated flops, power |
| `make signoff` | the layout to GDS and views, the whole sign-off run, then the project's own checks (floorplan and scan targets, reset simulation, scan flush, gated flops, power ratios); ends non-zero while clean-line power misses |
| `make layout` | clock trees, routing, GDS and the layout report |
| `make power` | idle, clean and full-load power from gate-level bench runs; ratios |
| `make gated` | the share of flip-flops behind clock gates |
| `make scan-flush` | shifts patterns through the 16 scan chains of a netlist |
| `make equivalence` | proves the synthesised and routed netlists equal to the RTL |
| `make reset-sim` | four-state simulation: no control output unknown after reset (RTL and routed netlist) |
| `scripts/run_bench.sh` | builds the slice bench in Verilator and runs its twelve runs |
| `signoff run signoff/tfec_slice.toml` | the sign-off; only SIGNOFF PASS is signed off |

`build/` holds every result and is not committed; one command, `make results`, rebuilds them all
from the committed files (it ends non-zero while clean-line power misses its limit).
`scripts/runs_excerpts.py` then writes the excerpts under `runs/`.

## Tools

The machine's `signoff` command is the sign-off and is needed to sign off. Synthesis, layout,
the four-state simulation and the equivalence check use the installed tools that `tools/README.rst`
lists with their versions; only `tools/` names them. The rest: OpenROAD (pictures and the Python
stages), Verilator 5, Icarus Verilog, KLayout, Python 3 with pytest and NumPy, and the ASAP7 kit
under `/opt/orfs/flow/platforms/asap7`.

## Documents

- `doc/spec.rst`: the specification and plan (floorplan, clocking, power, budgets).
- `doc/interface.rst`: ports, line format, decoding rules, lock, output, ring protocol, registers.
- `doc/units.rst`: the contract between the units.
- `doc/flow.rst`: the implementation flow.
- `doc/design_review.rst`: the design review (DR-1 to DR-14 and the project's own findings).
- `doc/integration.rst`: integration notes (views, pins, power, port timing against the chip's
  clock tree, reset, scan, ring).
- `model/`: the bit-accurate Python model; `tb/`: the slice bench; `tests/`: unit benches, model
  tests, scan-flush test.
