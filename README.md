# Trochus-FEC decoder slice

`tfec_slice` is one RS-BCH super-FEC decoder slice for one OTU3 line port of an OTN framer: a
BCH(2047,1959) inner decoder, a 16-way deinterleaver in six SRAMs, an RS(1023,1007) outer decoder
with erasures, and a ring node with correction counters. It is hardened flat in ASAP7 at 930 ps
(1.0755 GHz) with nine SRAM macros, register-level clock gating and operand isolation.

![routed layout](doc/img/layout.png)

## Targets and results

All figures are from the release run of commit `55c8a42` (the layout of `acae0d6`, rebuilt byte
for byte from a clean clone): `make signoff`, then `signoff run --release` on the same build, both
**SIGNOFF PASS** (29 checks; `runs/signoff-summary.txt`, `runs/signoff-release-55c8a42.txt`,
`runs/signoff.csv`). Power, gated flops, scan flush and reset simulation are the project's own
checks of that run; layout and clock figures are in `runs/layout-summary.txt`. Records of every
run are in `runs/runs.rst`.

| target | requirement | result |
|---|---|---|
| core clock at SS, setup with 5% OCV | 930 ps | +27.7 ps worst setup slack (func, SS) |
| hold at SS and FF | no violation | +3.1 ps worst (FF), +22.0 ps (SS); 663 hold buffers |
| port budgets (line 420, client 465, alarm 510 ps; ring 2.6 ns) | met | met; port skew 9.7 ps |
| scan shift | 100 MHz | met (+706 ps setup at SS) |
| clock slew at register pins | 60 ps (sign-off, TT) | 49.3 ps |
| register skew / insertion at SS | 40 ps / 400 ps (flow report) | 32.3 ps / 271.8 ps |
| cells | about 55,000 placed (corrected at freeze) | 50,968 synthesised, 56,477 placed (CHIEN_P = 42) |
| outline | core 283.392 x 177.120 um, die 287.820 x 181.440 um, fixed | same (die 52,222.1 um2, core 1.60:1) |
| SLVT share | at most 28% | 1.4% |
| flops behind clock gates | at least 90% | 99.3% (7,426 of 7,480) |
| idle power (no lock) | at most 15% of full load | 7.7% (0.836 of 10.904 mW) |
| clean-line power (BER 1e-6) | at most 45% of full load | **58.1% (6.336 of 10.904 mW): missed** |
| static IR drop | 2% per rail | 1.64% |
| throughput | at least 40.0 Gb/s | 40.281 Gb/s (bench workload) |
| DRC, LVS, routing | clean | pass; 0 router markers |
| equivalence | netlists equal to the RTL | synthesised and routed proved (`make equivalence`, scan held off) |
| coverage | 90% lines and branches | 99.7% lines, 97.4% branches |
| mutants | 85% of 30, 70% of 20 control | 96.7%, 95.0% |
| faults of the plan and reviews | each caught by its bench run | 9 of 9 |
| control outputs after reset | none unknown | 0 unknown samples, RTL and routed netlist (`make reset-sim`) |
| scan chains | 16, flushed | 16 of 16 flush (`make scan-flush`) |

## Status

- Closed:
  - RTL of every unit, the bit-accurate model, the slice bench (twelve runs, the reset run with
    its five cases), coverage, mutants and nine faults of the plan and the reviews.
  - The power work after freeze: attribution, a reviewed plan (findings PF-1 to PF-10), and three
    attempts at the cause (leakage recovery, root clock gates on idle units, the line-rate data
    path); clean-line power 61.9% to 58.1% of full.
  - Reset of one domain: with `ring_clk` stopped through a reset, the core keeps the port disabled
    until the ring has acknowledged (design review PR-6).
  - Hand-off views built and read back (`make views`), the power report (`doc/power.rst`).
  - Sign-off: SIGNOFF PASS in both modes at every corner, in the release run of `55c8a42`.
- Open:
  - **Clean-line power is 58.1% of full load against the 45% limit: the slice is not signed off
    at that target.** It stands in `signoff/pending`. The attribution puts the floor of this
    architecture near 4.0 mW clean, about 47% of full: the syndromes of every bit, the flops the
    data flow must clock and the SRAM buses run at any error rate. Reaching 45% needs an
    architecture with fewer bits per cycle in registers.
  - Hold at FF is met with +3.1 ps.
  - Cells: 56,477 placed against about 55,000.
  - Port timing assumes that the chip's clock tree clocks the registers beyond the ports at the
    slice's mean register arrival (`doc/integration.rst`).
  - Three surviving mutants are judged unobservable at the ports (design review).

## Release 1.0

- Release commit: `55c8a42`.
- Release run: a clean clone, `make signoff` (71 minutes: synthesis to GDS, views read back, whole
  sign-off **SIGNOFF PASS**, own checks), then `signoff run signoff/tfec_slice.toml --release` on the
  same build: **SIGNOFF PASS**, 29 checks, record 20 of 20 (`runs/runs.rst`, record "Release 1.0
  run").
- Listed miss: clean-line power is 58.1% of full load against the 45% limit (`signoff/pending`).
  **The slice is not signed off at that target**; its best figure is 58.1% and its cause is the
  architecture's floor near 47% (syndromes of every bit, the flops the data flow must clock, the
  SRAM buses). `make signoff` ends non-zero on it.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model and scan tests, unit benches, sign-off function checks (design, bench, coverage, mutants; the nine faults run in `make signoff`), placement with the early sign-off checks, floorplan and scan targets, reset simulation, equivalence of the placed netlist |
| `make signoff` | from a clean checkout: the layout to GDS and the views (each read back), the whole sign-off, then the project's own checks (floorplan and scan targets, reset simulation, scan flush, gated flops, power ratios); ends non-zero while clean-line power misses |
| `make results` | the same results without the sign-off run, and equivalence |
| `make power`, `make power-attribution` | idle, clean and full-load power from gate-level bench runs; power by unit and class |
| `scripts/run_bench.sh` | the slice bench in Verilator, its twelve runs |

`build/` holds every result and is not committed. `make doc-picture` writes the picture above
from the routed layout.

## Tools

The machine's `signoff` command is the sign-off, and the project needs it: only SIGNOFF PASS is
signed off. Synthesis, layout, four-state simulation and equivalence use the installed tools that
`tools/README.rst` lists with their versions. Also used: OpenROAD (pictures, Python stages),
Verilator 5, KLayout, Python 3 with pytest and NumPy, ImageMagick (the README picture), and the
ASAP7 kit under `/opt/orfs/flow/platforms/asap7`.

## Documents

`doc/spec.rst` (specification and plan), `doc/interface.rst` (ports and behaviour),
`doc/units.rst` (unit contract), `doc/flow.rst` (flow and constraints), `doc/power.rst` (power
report), `doc/integration.rst` (hand-off views and integration notes), `doc/design_review.rst`
(review findings), `runs/runs.rst` (layout runs and records).
