# Trochus-FEC decoder slice

`tfec_slice` is one RS-BCH super-FEC decoder slice for one OTU3 line port of an OTN framer:
a BCH(2047,1959) inner decoder, a 16-way deinterleaver in six SRAMs, an RS(1023,1007) outer
decoder with erasures, and a ring node with correction counters. It is hardened flat in ASAP7 at
930 ps (1.0755 GHz) with nine SRAM macros, register-level clock gating and operand isolation.

![routed layout](doc/img/layout.png)

## Targets and results

Figures from the layout of commit `3d34570` (CHIEN_P = 42) and the whole sign-off run on it
(`runs/signoff-summary.txt`, verdict FAIL on two items, both since mended in the flow, see Status);
power from `make power` on the same routed netlist and its SPEF.

| target | requirement | result |
|---|---|---|
| core clock at SS, setup with 5% OCV | 930 ps | +67.9 ps worst setup slack (func, SS) |
| hold at SS and FF | no violation | +1.6 ps worst (func, FF); 180 hold buffers |
| line input / client output / alarm output delay | 420 / 465 / 510 ps | met (sign-off slack, sdc, clocks) |
| ring input and output delay | 2.6 ns | met |
| cells | about 50,000 | 49,915 synthesised, 55,240 placed (CHIEN_P = 42, the nearest setting) |
| outline | rectangle 1.6:1, fixed at RTL freeze | core 283.392 x 177.120 um, die 287.820 x 181.440 um |
| starting utilisation | 56% | 55.9% (plan's definition); 56.9% routed |
| SLVT share | at most 28% | 2.3% |
| flops behind clock gates | at least 90% | 99.4% (7,454 of 7,502) |
| idle power (no lock) | at most 15% of full load | 9.2% (1.153 of 12.536 mW) |
| clean power (BER 1e-6) | at most 45% of full load | **64.3% (8.054 of 12.536 mW): open** |
| static IR drop | 2% per rail | pass (sign-off ir, pins on M9) |
| throughput | at least 40.0 Gb/s | 40.281 Gb/s (bench workload) |
| register skew at SS | at most 40 ps (plan) | **45.2 ps: open** (36.4 TT, 31.5 FF) |
| clock insertion at SS | about 350 ps (plan) | 226.9 ps |
| SRAM clock pins ahead of registers | about 50 ps (plan) | 48 to 57 ps at SS |
| DRC, LVS, routing | clean | pass (0 router markers, overflow 0) |
| coverage | 90% lines and branches | 99.7% lines, 97.5% branches |
| mutants | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 |

## Status

- Closed: full-size RTL of every unit with unit benches; bit-accurate model with tests; slice
  bench (nine runs) with coverage and mutants at their bars; constraints for both modes; the flow
  from synthesis to GDS and hand-off views; scan chains stitched and flushed; sign-off function,
  logic, timing, layout and deck checks pass on the first routed layout.
- Open:
  - clean-line power at 64.3% of full load against 45% (the data path that handles every bit
    draws the same power clean as at full load; clock tree 3.2 mW of the 8.1 mW);
  - register skew at SS 45.2 ps against the plan's 40 ps;
  - sign-off `record`: no `runs/signoff.csv` yet;
  - the first whole sign-off failed `structure` (16 scan outputs with a second, dead driver);
    the scan-stitching stage now removes those drivers, not yet re-run through the whole flow.
- RTL freeze: commit `3a01919`. Outline from 56% utilisation at 1.6:1: core 283.392 x 177.120 um,
  die 287.820 x 181.440 um. Cells: 50,196 synthesised (7,506 registers), 54,551 placed
  (CHIEN_P = 42). After freeze an RTL change needs a reason from a report, a review or a failing
  test, named in its commit.
- The slice is flat: one level, so the flat timing is the level's own timing.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, unit benches, scan-flush test, sign-off function checks (design, bench, coverage, mutants), placement and the early sign-off checks |
| `make all` | synthesis to placement, with picture and reports |
| `make layout` | clock trees, routing, GDS, hand-off views and the layout report |
| `make power` | idle, clean and full-load power from gate-level bench runs; ratios |
| `make gated` | the share of flip-flops behind clock gates |
| `make scan-flush` | shifts patterns through the 16 scan chains of a netlist |
| `scripts/run_bench.sh` | builds the slice bench in Verilator and runs its nine runs |
| `signoff run signoff/tfec_slice.toml` | the sign-off; only SIGNOFF PASS is signed off |

`build/` holds every result and is not committed; one command (`make layout`) rebuilds it from the
committed files.

## Tools

The machine's `signoff` command (sign-off), `gatesyn` (synthesis), `laypnr` (place and route),
`openroad` (pictures), `eqcheck` (equivalence), Verilator 5, Icarus Verilog, KLayout, Python 3
with pytest and NumPy, and the ASAP7 kit under `/opt/orfs/flow/platforms/asap7`.

## Documents

- `doc/spec.rst`: the specification and plan (floorplan, clocking, power, budgets).
- `doc/interface.rst`: ports, line format, decoding rules, lock, output, ring protocol, registers.
- `doc/units.rst`: the contract between the units.
- `doc/flow.rst`: the implementation flow.
- `doc/review.rst`: the review table (DR-1 to DR-11 and the project's own findings).
- `model/`: the bit-accurate Python model; `tb/`: the slice bench; `tests/`: unit benches, model
  tests, scan-flush test.
