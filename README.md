# Trochus-FEC decoder slice

`tfec_slice` is one RS-BCH super-FEC decoder slice for one OTU3 line port of an OTN framer: a
BCH(2047,1959) inner decoder, a 16-way deinterleaver in six SRAMs, an RS(1023,1007) outer decoder
with erasures, and a ring node with correction counters. It is hardened flat in ASAP7 at 930 ps
(1.0755 GHz) with nine SRAM macros, register-level clock gating and operand isolation. Release 1.2
adds a pre-FEC degrade indication per block (DEG_THRESH, STATUS bit 4) as a functional ECO on the
routed database of release 1.1. Release 1.3 is an errata ECO on release 1.2's routed database: the
reset handshake no longer enables the port at power-up with `ring_clk` not running. Release 1.4,
the delivered release, is an errata ECO on release 1.3's routed database: a port enable just before
a block start no longer takes the block with a stale first beat, and a drop just after a received
block's last window no longer loses that block.

![routed layout](doc/img/layout.png)

## Targets and results

The figures are release 1.4's, the delivered release (section "Release 1.4"): the whole sign-off
of release 1.4's ECO layout in the main checkout with the release bars, `signoff run
signoff/tfec_slice_eco14.toml --release` at the release commit `8fc4f55`, **SIGNOFF PASS** (31
checks, record 20 of 20; `runs/signoff-eco14-release-8fc4f55.txt`), whose figures equal those of
the record run at `cb8bc73` in `runs/signoff.csv`. That build holds releases 1.1 to 1.3 rebuilt from the committed files, equal byte for byte
to `runs/releases.sha256` and `runs/release13.sha256`. Power, gated flops, scan flush, reset
simulation and clock-tree figures are the project's own checks of the same layout. Records of
every run are in `runs/runs.rst`. The picture above is release 1.1's layout; releases 1.2 to 1.4
add 397 cells to it and remove 50 (sections "Release 1.4" to "Release 1.2").

| target | requirement | result (release 1.4) |
|---|---|---|
| core clock at SS, setup with 5% OCV | 930 ps | +57.5 ps worst setup slack (func, SS) |
| hold at SS and FF | no violation | +1.4 ps worst (FF, a scan path), +17.0 ps (SS); 325 hold buffers |
| port budgets (line 420, client 465, alarm 510 ps; ring 2.6 ns) | met | met; port skew 11.1 ps |
| scan shift | 100 MHz | met (shift mode at every corner; worst setup +166 ps, a bounded ring-to-core crossing) |
| clock slew at register pins | 60 ps (sign-off, TT) | 44.6 ps |
| register skew / insertion at SS | 40 ps / 400 ps (flow report) | 25.5 ps / 246.9 ps mean, 258.5 ps max |
| cells | about 55,000 placed (corrected at freeze) | 50,832 synthesised, 56,264 placed (CHIEN_P = 42) |
| outline | core 283.392 x 177.120 um, die 287.820 x 181.440 um, fixed | same (die 52,222.1 um2, core 1.60:1) |
| SLVT share | at most 28% | 2.3% |
| flops behind clock gates | at least 90% | 99.3% (7,718 of 7,776) |
| idle power (no lock) | at most 15% of full load | 8.1% (0.863 of 10.626 mW) |
| clean-line power (BER 1e-6) | at most 45% of full load | **56.8% (6.038 of 10.626 mW): missed** |
| static IR drop | 2% per rail | 1.64% |
| throughput | at least 40.0 Gb/s | 40.281 Gb/s (bench workload) |
| DRC, LVS, routing | clean | pass; 0 router markers |
| equivalence | netlists equal to the RTL | ECO netlist proved equal to the resynthesis (`make eco14-prove`); sign-off equiv and rtl pass |
| coverage | 90% lines and branches | 99.7% lines, 97.6% branches |
| mutants | 85% of 30, 70% of 20 control | 96.7%, 95.0% |
| faults on release 1.4's logic | each caught | 3 of 3 (slice bench); the earlier releases' in their releases' runs |
| control outputs after reset | none unknown | 0 unknown samples, RTL and routed netlist, both clocks and `ring_clk` stopped (`make eco14-reset-sim`) |
| scan chains | 16, flushed | 16 of 16 flush (`make eco14-scan-flush`) |
| CI | about 20 minutes | 13.0 min (778 s) from a clean clone of `ff75aeb` with an empty HOME, 10 of 10 stages passed, beside the last minutes of a whole sign-off; release 1.4's lane the longest (runs, record "CI of release 1.4") |

## Status

- Closed:
  - RTL of every unit, the bit-accurate model, the slice bench (twelve runs, the reset run with
    its five cases), coverage, mutants and nine faults of the plan and the reviews.
  - Release 1.0 (commit `55c8a42`) and its power work: attribution, a reviewed plan, three
    attempts; clean-line power 61.9% to 58.1% of full.
  - Release 1.1, the power recovery at the causes that 1.0 left: the power split down to causes
    (`make power-causes`, `runs/power-causes-acae0d6.txt`), the bits each unit must register, a
    plan with one review (RV-1 to RV-13, each shown), four measures built alone and measured on
    routed layouts, three adopted (deinterleaver write assembly in the pair channels, the clock
    tree, the inner buffer's line-rate registers): clean-line power 58.1% to 56.8% of full.
  - Leakage swaps stop at 70 ps of setup slack (`make leakage`): below that they saved
    0.014 mW at SS and cost 45 ps.
  - Hand-off views built and read back (`make views`), the power report (`doc/power.rst`).
  - Release 1.2, the degrade indication as an ECO on release 1.1's routed database (section
    "Release 1.2"), with its release run: SIGNOFF PASS on both configurations.
  - The two surviving mutants of release 1.1: `chunk_take` stuck at 1 proved equal on the inner
    buffer and the deinterleaver (`make mutant-proofs`); `v3`'s reset value killed by a unit
    bench of `u_ichien` (`tests/unit/run_ichien_reset.sh`), judged invisible at the slice's ports.
  - Release 1.3, the reset handshake fixed as an ECO on release 1.2's routed database (section
    "Release 1.3"): the fault (design review, row DR-19), the behaviour in the interface and
    specification before the patches, one review (HS-1 to HS-9), the patches, the change derived
    and proved, the scripted layout stages from release 1.2's ECO layout, its own sign-off
    configuration with a frozen table and goals, the power-up bench with its run on release 1.2
    and four faults, reset simulation with `ring_clk` stopped, and the release run.
  - Release 1.4, two intake faults of releases 1.1 to 1.3 fixed as an ECO on release 1.3's routed
    database (section "Release 1.4"): the RTL patch, one slice bench case for each fault inside the
    `lock` and `drain` runs (both fail on release 1.3's RTL), three faults, the change derived and
    proved, the scripted layout stages from release 1.3's ECO layout with release 1.3's worst setup
    slack kept, its own sign-off configuration, and hand-off views with each mode's SDC read back.
  - `make signoff` rebuilds releases 1.1 and 1.2 byte for byte (`make releases-check` against
    `runs/releases.sha256`) and release 1.3 (`make release13-check` against
    `runs/release13.sha256`), and signs off release 1.4; the earlier sign-offs stay runnable
    (`make signoff-eco13`, `make signoff-12`, `make signoff-base`, `make signoff-eco`). On the
    rebuilt bases, release 1.1's configuration and release 1.2's each gave SIGNOFF PASS with the
    release bars (section "Release 1.3", verdicts).
- Open:
  - **Clean-line power is 56.8% of full load against the 45% limit: the slice is not signed off
    at that target.** It stands in `signoff/pending` (rows `clean_power_ratio`,
    `eco_clean_power_ratio`, `eco13_clean_power_ratio` and `eco14_clean_power_ratio`). The floor recomputed from release
    1.1's own attribution is 4.17 mW clean, 47.6% of full: the 571 flops a cycle that the function
    must clock (860 are clocked), the syndrome networks, the clock to the gates and the streams
    that cross the floorplan (specification, section "Power plan of release 1.1").
  - Measured and not adopted: the outer syndromes two beats a step (58.2%), a pair-level clock
    gate in the deinterleaver channels (57.1%; 0.074 mW less clean, but full load fell more).
  - Hold at FF is met with +1.38 ps, on a scan path (`u_dintl.d_first` to `u_dintl.dr_sym[25]`
    SI), the block's thinnest margin; releases 1.2 and 1.3 left it at +1.27 ps, and no cell of
    release 1.4 lies on it.
  - Cells: 56,192 placed against about 55,000.
  - Port timing assumes that the chip's clock tree clocks the registers beyond the ports at the
    slice's mean register arrival (`doc/integration.rst`).
  - `v3`'s reset value inverted is caught only at the ports of `u_ichien`; no proof covers it at
    the slice's ports.
  - After a stop of `ring_clk` one edge into the reset, the ring node handles the byte sampled at
    the first edge of the restart as outside reset, so a packet byte 0 for it leaves with done
    set, and the byte sampled at the third edge is the next to pass (interface, section "Cases",
    and design review, rows EC-4 and DR-22). A controller that starts `ring_clk` sends no packet
    byte 0 at its first two edges, and the ring stop bench lists the case's five failing rows
    (`tests/eco/ring_stop.miss`).
  - At power-up with `ring_clk` starting after `rst_n` has risen, a node of a multi-node ring
    whose packet state powered up inside a write can complete it from later bytes; the interface
    requires a ring reset before the ring carries packets. No bench covers it: it needs a system
    of several nodes (design review, row HS-4).
  - Release 1.3 has no slice bench patch: the power-up case is a bench of its own
    (`tests/eco13/tfec_powerup_tb.sv`), since the locked slice bench resets both domains with
    both clocks running. Release 1.4's bench patch adds the intake cases only.
  - The slice bench's design description allows 12 runs, and all 12 are taken, so release 1.4's
    two cases run inside `lock` and `drain` (each also alone as `+test=enable_start` and
    `+test=drop_window`, which `make eco14-before` uses).

## Release 1.4

- Release commit: `8fc4f55`. The layout was built in the main checkout from the committed files
  (`make eco14-layout` on releases 1.1 to 1.3 rebuilt byte for byte), and its whole sign-off
  (`signoff run signoff/tfec_slice_eco14.toml --record`, 111 minutes, at `cb8bc73`, whose sign-off
  inputs equal `8fc4f55`'s) gave SIGNOFF PASS; `signoff run signoff/tfec_slice_eco14.toml
  --release -j 8` at `8fc4f55` on the same layout (70 minutes, alone) gave SIGNOFF PASS with the
  release bars. The release was not run as one `make signoff` in a clean clone: its stages were
  built by make in the main checkout and reused by content.
- Faults, in `u_front` and `u_ibuf`, shared by releases 1.1 to 1.3 (found at `CHIEN_P` = 42 and 64,
  nominal clocks, legal input):
  - A port enable seen just before a predicted block start took the block with the line data
    register's old content as beat 0: `data_due` opened that register's clock gate with the enable
    of the cycle before, and `accept_start` took the block with the enable of its own cycle. Inner
    word 0 was flagged and its erasures reached every codeword, which then came out flagged or
    miscorrected.
  - A port disable seen just after a received block's last window lost that block: the abort of
    the next block's read-back also blocked the packer's last chunk of the block before, and one
    cycle later reset the deinterleaver's chunk slot, write strobe, write pointer and flag set,
    which still held that block. It never started on the client port, and the deinterleaver was
    left inside a block.
- Fix (specification, section "Release 1.4: intake errata"): `data_due` leaves the port enable
  out, so a start is taken on its own cycle's enable alone; a drop that meets the previous block's
  last window holds it one cycle in the window stage and packs it after the drop; the abort
  reaches the deinterleaver only once the dropped block has sent it a chunk (`chunk_sent`). The
  rules at the ports are unchanged ("Trochus-FEC slice: interface", section "Intake and drain").
  No port, pin, macro, outline, power-grid, register or constraint change.
- How: `eco14/rtl.patch` and `eco14/bench.patch`, applied after release 1.3's to a copy under
  `build/eco14`. `make eco14-derive` derives the change against release 1.3's ECO netlist in
  `u_front` and `u_ibuf` (its new gates reuse their own unit's copy of a signal, `--local-first`),
  `make eco14-prove` proves it equal to the resynthesis (18,708 points; the bad input of `make
  eco14-prove-bad` is not equal), and `make eco14-layout` runs the scripted ECO stages from release
  1.3's ECO layout, with a setup repair margin of 60 ps so that release 1.3's worst setup slack is
  kept. Its views (`build/eco14/views`) carry each mode's SDC, the mode's file followed by the ECO
  constraints, and are read back (`check.rpt`). The slice bench's `lock` run adds `enable_start`
  (a CTRL write swept across three kinds of predicted start) and its `drain` run adds
  `drop_window` (a disable swept after a block with errors in word 81, 82 or 83, 59 drops); both
  fail on release 1.3's RTL (`make eco14-before`). Sign-off configuration:
  `signoff/tfec_slice_eco14.toml`, with the locked limits, a `[frozen]` table from release 1.3's
  final DEF (the 36 removed cells excepted), goals and three faults of its own, one for each part
  of the mend.

![ECO region of release 1.4](doc/img/eco14_region.png)

| figure | ECO goal or limit | release 1.3 | release 1.4 (ECO) |
|---|---|---|---|
| cells added | at most 130 (twice the estimate of 65) | - | 108 (1 scan flop `chunk_sent`, 54 gates, 53 setup buffers) |
| cells removed | at most 72 (estimate 36) | - | 36 (the old next-state gates of `w1_valid`, `pack_fill`, `prev_size` and `ib_abort`, the old gate enables, and the buffers that fed only them; listed in the frozen table) |
| cells moved | 0 | - | 0 |
| nets rerouted | at most 400 (estimate 200) | - | 318 (sign-off's count; 174 start nets in the layout tool's) |
| setup, func, SS | met, not below release 1.3's | +57.7 ps | +57.5 ps (a release path in `u_dintl`; layout tool +59.57 against +59.47) |
| hold, FF | met, not below release 1.3's | +1.272 ps | +1.384 ps (the same scan path; no ECO cell on it) |
| hold, SS | met | +17.0 ps | +17.0 ps |
| idle / clean / full power | 15% / 45% of full | 0.8627 / 6.0371 / 10.6229 mW | 0.8634 / 6.0384 / 10.6257 mW (idle 8.1%) |
| clean / full | at most 45% | 56.83% | **56.83%: missed** |
| gated flops | at least 90% | 99.3% (7,717 of 7,775) | 99.3% (7,718 of 7,776; `chunk_sent` behind the output-flag gate) |
| scan chains | 16, flushed | 16 of 16 | 16 of 16 (chain 2 grows from 510 to 511 flops) |
| floorplan and scan targets | pass | 8 of 8 | 8 of 8 |
| control outputs after reset | none unknown | 0 unknown | 0 unknown, both clocks and `ring_clk` stopped (RTL and ECO netlist) |
| a port enable just before a predicted start (3 kinds of start, 4 write times) | block taken from its first beat or not at all | **taken with a stale first beat at d = 1** | as the rule (`lock` run) |
| a drop just after a received block's last window (words 81 to 83, 59 drops) | block delivered whole | **block lost; `a_first_parity` fails later** | delivered (`drain` run) |
| power-up bench, ring stop bench | as in release 1.3 | 1,152 of 1,152; 5 listed rows | the same (`make eco14-powerup`, `make eco14-ring-stop`) |
| ring-to-core crossings bounded at 400 ps, SS | met | 47 to 89 ps | 47 to 89 ps (`make eco14-crossings`) |
| equivalence | ECO netlist equal to the resynthesis | proved | proved (`make eco14-prove`; sign-off equiv and rtl) |
| abstract pins | equal to 1.3's | 144 | 144, none differing |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | no SDC, no read-back | all six, read back (`build/eco14/views/check.rpt`) |
| faults on the new logic | each caught | - | 3 of 3 |

- Verdicts: the release-bar run gave **SIGNOFF PASS**, 31 checks passed, faults 3 of 3, record
  20 of 20, every figure equal to the record run's (`runs/signoff-eco14-release-8fc4f55.txt`).
  The record run gave **SIGNOFF PASS**, 30 checks passed, lock 2 of 2, frozen 6 of 6
  (the 36 removed cells excepted), goals 8 of 8, faults 3 of 3, crossings 12 of 12, exceptions 36
  with reasons, bench 16 of 16 (`runs/signoff-eco14-summary.txt`). Own checks: floorplan 8 of 8,
  reset simulation PASS in its six runs with the fault caught, scan flush 16 of 16, gated 99.3%,
  power-up bench 1,152 of 1,152, ring stop bench with its five listed rows and its fault caught,
  `eco14-before` PASS, crossings as above; power FAIL on the clean ratio alone, the listed miss.
- Figures kept: throughput 4028 beats per 4301 cycles (40.281 Gb/s); the latency bound of 620
  cycles, which the slice bench checks on every block without inner bit errors (worst 602
  cycles, as in release 1.3); setup and hold as above; power within 0.003 mW; the listed misses'
  figures unchanged.
- Listed miss: clean-line power (`signoff/pending`, row `eco14_clean_power_ratio`). **The slice is
  not signed off at that target.** This release does no power work.

## Release 1.3

- Release commit: `9f0ddbf`. Release run: one call of `make signoff THREADS=8` in a clean clone
  beside the locked copy, 2 h 17 min (137.5 minutes; release 1.2's took 187.7). It rebuilt
  release 1.1's synthesised netlist, DEF, SPEF and routed netlist with its views and clock reports
  (9 minutes) and release 1.2's ECO (18 minutes), all 10 files equal byte for byte to
  `runs/releases.sha256`; built release 1.3's ECO (patched copy, resynthesis, derivation, proof and
  bad input, layout, GDS and views, 15 minutes; DEF, netlist and SPEFs equal byte for byte to the
  record run's); ran `signoff run signoff/tfec_slice_eco13.toml --release` (56 minutes; its first 7
  minutes beside a sign-off and a power build in another checkout, stopped then) and release 1.3's
  own checks (37 minutes). It ends non-zero on the clean-line power ratio alone. The sign-offs of
  releases 1.1 and 1.2 are no longer part of `make signoff`; they ran on the rebuilt bases in the
  main checkout (below).
- Fault (design review, row DR-19): at power-up with `ring_clk` not running, the ring's flops
  take no reset and power up in any state. With the acknowledgement at 0, releases 1.1 and 1.2
  took it for the ring's clear: core up rose in the core's first cycle after reset and the port
  enable followed the CTRL that had powered up. With CTRL at 1 the port enabled itself without a
  write (`alarm_lol` rose, the intake opened at the next predicted block start) and stayed enabled
  once `ring_clk` started, since the ring then saw core up high and never cleared CTRL. A
  powered-up snapshot or DEG_THRESH load toggle acted likewise.
- Fix: the acknowledgement becomes an echo that changes only in a ring cycle that clears CTRL, SNAP
  and DEG_THRESH (0 in the ring reset, inverted in each later clearing cycle). The core holds the
  synchronised echo in its reset (`ack_seen`) and raises core up only after it changes. A stale or
  powered-up echo cannot change while `ring_clk` is stopped. The four ring-to-core synchronisers
  that one ring edge can change together are bounded at 400 ps (`eco13/constraints.patch`), so the
  core sees CTRL and the toggles as cleared once core up rises (row HS-1). A write in the first
  packet served after a reset or a restart still takes effect ("Trochus-FEC slice: interface",
  section "Reset handshake"). No port, pin, macro, outline, power-grid or register-map change.
- How: the patches are `eco13/rtl.patch` and `eco13/constraints.patch`, applied after release
  1.2's to a copy under `build/eco13`. `make eco13-synth` resynthesises it with the release
  settings, `make eco13-derive` derives the change against release 1.2's ECO netlist in `u_ring`
  and `u_regs`, `make eco13-prove` proves it equal to the resynthesis (18,706 points; the bad input
  of `make eco13-prove-bad` is not equal), and `make eco13-layout` runs release 1.2's scripted ECO
  stages from release 1.2's ECO layout (`doc/flow.rst`, section "ECO of release 1.3"). No model
  or slice bench patch: the model has no reset handshake and the slice bench runs both clocks
  through the reset. Sign-off configuration: `signoff/tfec_slice_eco13.toml`, with the locked
  limits, a `[frozen]` table from release 1.2's final DEF (the two removed cells excepted, each
  with its reason), goals and four faults of its own.

![ECO region of release 1.3](doc/img/eco13_region.png)

| figure | ECO goal or limit | release 1.2 | release 1.3 (ECO) |
|---|---|---|---|
| cells added | at most 16 (twice the estimate of 8) | - | 9 (1 scan flop `ack_seen`, 4 gates, 4 setup buffers) |
| cells removed | at most 4 (estimate 2) | - | 2 (core up's next-state gate and the buffer that fed only it; listed in the frozen table) |
| cells moved | 0 | - | 0 |
| nets rerouted | at most 60 (estimate 30) | - | 36 (sign-off's count; 25 start nets in the layout tool's) |
| setup, func, SS | met | +57.6 ps | +57.7 ps |
| setup, func, FF | met | +317.5 ps | +295.0 ps (the CTRL crossing under its new 400 ps bound) |
| hold, FF | met; the ECO must not take the scan path's margin | +1.273 ps | +1.272 ps (the same scan path, 0.001 ps less in the new extraction; no ECO cell lies on it) |
| hold, SS | met | +17.0 ps | +17.0 ps |
| ring-to-core crossings bounded at 400 ps, SS | met | 32 to 89 ps (930 ps bound) | 47 to 89 ps |
| idle / clean / full power | 15% / 45% of full | 0.8626 / 6.0365 / 10.6223 mW (release run of `3eda31a`) | 0.8627 / 6.0371 / 10.6229 mW (idle 8.1%) |
| clean / full | at most 45% | 56.83% | **56.83%: missed** |
| gated flops | at least 90% | 99.3% (7,716 of 7,774) | 99.3% (7,717 of 7,775; `ack_seen` behind the shadow group's gate) |
| scan chains | 16, flushed | 16 of 16 | 16 of 16 (chain 7 grows from 509 to 510 flops) |
| floorplan and scan targets | pass | 8 of 8 | 8 of 8 |
| control outputs after reset | none unknown | 0 unknown with both clocks; **unknown port enable and `alarm_lol` with `ring_clk` stopped and the echo at 0** | 0 unknown with both clocks and with `ring_clk` stopped, echo at 0 and at 1 (RTL and ECO netlist) |
| power-up case, `ring_clk` not running (1,152 runs) | port stays disabled until a CTRL write | **192 runs fail** (`make eco13-powerup-before`) | all pass (`make eco13-powerup`) |
| ring stop bench | its five listed rows | 5 rows (EC-4) | the same 5 rows (`make eco13-ring-stop`) |
| equivalence | ECO netlist equal to the resynthesis | proved | proved (`make eco13-prove`; sign-off equiv and rtl) |
| abstract pins | equal to 1.2's | 144 | 144, none differing |
| faults on the new logic | each caught | - | 4 of 4 |

- Verdicts: the release run's `signoff run signoff/tfec_slice_eco13.toml --release` gave **SIGNOFF
  PASS**, 31 checks passed, lock 2 of 2, frozen 6 of 6 (the two removed cells excepted), goals 8 of
  8, faults 4 of 4, crossings 12 of 12, exceptions 36 with reasons, record 20 of 20
  (`runs/signoff-eco13-release-9f0ddbf.txt`). Its figures equal the record run's
  (`--record`, main checkout at `c279936`, `runs/signoff-eco13-summary.txt`), and its DEF, netlist
  and SPEFs equal that run's byte for byte (`runs/release13.sha256`, `make release13-check`).
  On the bases rebuilt in the main checkout (build of `c279936`, equal byte for byte to
  `runs/releases.sha256`), `signoff run signoff/tfec_slice_eco.toml --release` gave **SIGNOFF
  PASS**, 31 checks, faults 7 of 7, record 20 of 20 (96 minutes, alone but for the last 20
  minutes of the release run's own checks; `runs/signoff-eco-rebuilt-c279936.txt`). On the same
  base, `signoff run signoff/tfec_slice.toml --release` gave **SIGNOFF PASS**, 30 checks, lock 3
  of 3, faults 9 of 9, record 20 of 20 (48.5 minutes, alone, main checkout at `d5b1c48`;
  `runs/signoff-rebuilt-d5b1c48.txt`); its figures equal those of release 1.2's release run
  (`runs/signoff-release-3eda31a.txt`) but for the bench's run time. Its first whole run had been
  killed for memory beside the release run's sign-off (`runs/runs.rst`, record "Release 1.1
  sign-off on the rebuilt base").
- Power: `ack_seen` is clocked only while the shadow group's gate opens (reset and snapshots),
  and the echo changes only in clearing cycles; the change in power is the four setup buffers and
  the new gates.
- Listed miss: clean-line power (`signoff/pending`, row `eco13_clean_power_ratio`). **The slice is
  not signed off at that target.** This release does no power work.
- Listed miss: EC-4, the reset case with `ring_clk` stopped one edge into the reset (section
  "Status"); the ring stop bench keeps its five failing rows on release 1.3's copy.

## Release 1.2

- Release commit: `3eda31a`. Release run: one call of `make signoff THREADS=8` in a clean clone
  beside the locked copy, 3 h 8 min (187.7 minutes), beside only the ring stop bench's builds (2
  threads) in its first hour.
  It rebuilt release 1.1's synthesised netlist, DEF, SPEF and routed netlist byte for byte, with
  its views and clock reports (6.5 minutes), ran `signoff run signoff/tfec_slice.toml --release`
  (47.5 minutes) and the own checks with power (24.5 minutes), built the ECO (patched copy,
  resynthesis, derivation, proofs, layout and views, 17 minutes; its DEF, netlist and SPEF equal
  byte for byte to those of the first ECO sign-off's clone at `322c1c2`), ran `signoff run
  signoff/tfec_slice_eco.toml --release` (65.5 minutes) and the ECO's own checks with power (26.5
  minutes). It ends non-zero on the clean-line power ratio alone. Later commits add the ring stop
  bench (an own check in CI) and records; none changes a sign-off input.
- What changed: a pre-FEC degrade indication per block, read over the ring. DEG_THRESH (0x04, RW,
  bits 15:0) sets the threshold, 0 turning it off; each received block's degrade count (the
  corrected bits of its 84 inner words, a flagged word counting 9) is compared with it once the
  block's word 83 is read back, and STATUS bit 4 shows the result through a two-flop synchroniser
  ("Trochus-FEC slice: interface", section "Degrade indication"). The ring node also drops a write
  cut by a frame bit where byte 5 was due, which release 1.1 took with the next packet's byte 0 as
  data. No port, pin, macro, outline or power-grid change.
- How: the frozen RTL, constraints, flow and synthesis script are untouched and still rebuild
  release 1.1 byte for byte. The RTL, model, bench and constraint changes are patches in `eco/`;
  `make eco-src` applies them to a copy, `make eco-synth` resynthesises it with the release
  settings, `make eco-derive` derives the change against the routed netlist in `u_ring`, `u_deg`
  and the top, `make eco-prove` proves the patched netlist equal to the resynthesis, and `make
  eco-layout` applies it to the routed database in scripted stages (`doc/flow.rst`, section "ECO
  of release 1.2"). Sign-off configuration: `signoff/tfec_slice_eco.toml`, with the locked limits,
  a `[frozen]` table from the release 1.1 layout and goals of its own.

![ECO region](doc/img/eco_region.png)

| figure | ECO goal or limit | release 1.1 | release 1.2 (ECO) |
|---|---|---|---|
| cells added | at most 480 (twice the estimate of 240) | - | 280 (57 scan flops, 5 clock gates, 183 gates, 31 buffers for setup and slew, 4 hold delay cells) |
| cells removed | at most 120 | - | 12 (next-state gates of three ring registers; listed in the frozen table) |
| cells moved | 0 | - | 0 |
| nets rerouted | at most 700 | - | 688 |
| setup, func, SS | met | +57.7 ps | +57.6 ps |
| hold, FF | met, not below 1.1's | +1.3 ps | +1.3 ps |
| hold, SS | met | +17.3 ps | +17.0 ps |
| idle / clean / full power | 15% / 45% of full | 0.848 / 6.022 / 10.607 mW | 0.863 / 6.037 / 10.622 mW (idle 8.1%) |
| clean / full | at most 45% | 56.8% | **56.8%: missed** |
| gated flops | at least 90% | 99.3% (7,663 of 7,717) | 99.3% (7,716 of 7,774) |
| scan chains | 16, flushed | 16 of 16 | 16 of 16 (chains 4, 5, 6 and 15 grow to 516, 531, 515 and 100 flops) |
| floorplan and scan targets | pass | 8 of 8 | 8 of 8 |
| control outputs after reset | none unknown | 0 unknown | 0 unknown (patched RTL and ECO netlist) |
| equivalence | ECO netlist equal to the resynthesis | - | proved (`make eco-prove`; sign-off equiv and rtl) |
| abstract pins | equal to 1.1's | 144 | 144, none differing |
| faults on the new logic | each caught | - | 7 of 7 |

- Verdicts of the release run: `signoff run signoff/tfec_slice_eco.toml --release` gave **SIGNOFF PASS**, 31 checks passed, faults 7 of 7, frozen 6 of 6, goals 8 of 8, record 20 of 20 (`runs/signoff-eco-release-3eda31a.txt`); `signoff run signoff/tfec_slice.toml --release` on the rebuilt base gave **SIGNOFF PASS**, 30 checks passed, lock 3 of 3, faults 9 of 9, record 20 of 20 (`runs/signoff-release-3eda31a.txt`). The figures recorded in `runs/signoff.csv` come from the first ECO sign-off (`--record`, commit `322c1c2`, `runs/signoff-eco-summary.txt`) and release 1.1's run.
- Listed miss: clean-line power is 56.8% of full load against 45% (`signoff/pending`, rows
  `clean_power_ratio` and `eco_clean_power_ratio`). **The slice is not signed off at that target.**
  The ECO adds 0.014 mW clean: its flops, clock gates and gates, and the ring's new registers.
- Listed miss: the reset case with `ring_clk` stopped one edge into the reset (section "Status",
  design review row EC-4). The ring stop bench (`make eco-ring-stop`, in CI) stays in, held to its
  five failing rows.

## Release 1.1

- Release commit: `801ef89`.
- Release run: a clean clone beside the locked copy, `make signoff` (90 minutes: synthesis
  to GDS, views read back, whole sign-off **SIGNOFF PASS** with the locked files compared, own
  checks), then `signoff run signoff/tfec_slice.toml --release` on the same build: **SIGNOFF
  PASS**, 30 checks, record 20 of 20 (`runs/runs.rst`, record "Release 1.1 run").
- Listed miss: clean-line power is 56.8% of full load against the 45% limit (`signoff/pending`).
  **The slice is not signed off at that target.** `make signoff` ends non-zero on it.
- Figures of the release run of `801ef89` (`runs/signoff-summary.txt`,
  `runs/signoff-release-801ef89.txt`, `runs/layout-summary.txt`); release 1.2's release run
  rebuilt the same netlist, DEF and SPEF byte for byte and gave the same figures:

| target | requirement | result |
|---|---|---|
| core clock at SS, setup with 5% OCV | 930 ps | +57.7 ps worst setup slack (func, SS) |
| hold at SS and FF | no violation | +1.3 ps worst (FF), +17.3 ps (SS); 325 hold buffers |
| port budgets (line 420, client 465, alarm 510 ps; ring 2.6 ns) | met | met; port skew 9.0 ps |
| scan shift | 100 MHz | met (+725 ps setup at SS) |
| clock slew at register pins | 60 ps (sign-off, TT) | 44.6 ps |
| register skew / insertion at SS | 40 ps / 400 ps (flow report) | 23.7 ps / 246.6 ps |
| cells | about 55,000 placed (corrected at freeze) | 50,555 synthesised, 55,917 placed (CHIEN_P = 42) |
| outline | core 283.392 x 177.120 um, die 287.820 x 181.440 um, fixed | same (die 52,222.1 um2, core 1.60:1) |
| SLVT share | at most 28% | 2.2% |
| flops behind clock gates | at least 90% | 99.3% (7,663 of 7,717) |
| idle power (no lock) | at most 15% of full load | 8.0% (0.848 of 10.607 mW) |
| clean-line power (BER 1e-6) | at most 45% of full load | **56.8% (6.022 of 10.607 mW): missed** |
| static IR drop | 2% per rail | 1.64% |
| throughput | at least 40.0 Gb/s | 40.281 Gb/s (bench workload) |
| DRC, LVS, routing | clean | pass; 0 router markers |
| equivalence | netlists equal to the RTL | synthesised and routed proved (`make equivalence`, scan held off) |
| coverage | 90% lines and branches | 99.7% lines, 97.2% branches |
| mutants | 85% of 30, 70% of 20 control | 96.7%, 95.0% |
| faults of the plan and reviews | each caught by its bench run | 9 of 9 |
| control outputs after reset | none unknown | 0 unknown samples, RTL and routed netlist (`make reset-sim`) |
| scan chains | 16, flushed | 16 of 16 flush (`make scan-flush`) |
| CI | about 20 minutes | 12.9 min (772 s) alone from a clean clone of `0c20099` with an empty HOME, 9 of 9 stages passed, the ECO stage and its ring stop bench included; CI's own run of `dfed50f`: 17.4 min (1,042 s); release 1.1: 22.9 min (runs, record "CI in two lanes") |

## Release 1.0

- Release commit: `55c8a42` (layout of `acae0d6`), SIGNOFF PASS in `make signoff` and `signoff
  run --release`; clean-line power 58.1% of full, the same listed miss (`runs/runs.rst`, record
  "Release 1.0 run").

## Use

| command | what it does |
|---|---|
| `make ci` | the test command, in lanes: model, scan, report and ECO-derivation tests, release 1.2's patched copy with its ring stop bench (a listed miss held to its rows), its model tests and its design and bench checks, release 1.4's patched copy with the ring stop bench, the power-up bench on releases 1.4 and 1.2, release 1.4's intake cases on release 1.3's RTL and its design and bench checks, unit benches, sign-off function checks (design, bench, coverage, mutants; the faults run in `make signoff`), placement with the early sign-off checks, floorplan and scan targets, reset simulation, equivalence of the placed netlist |
| `make signoff` | from a clean checkout: release 1.1's layout to GDS with its views (each read back) and clock reports, release 1.2's ECO layout, both compared byte for byte with `runs/releases.sha256` (`make releases`, `releases-check`), release 1.3's ECO layout, compared with `runs/release13.sha256`; then release 1.4's ECO, its proof and bad input, layout and views, whole sign-off with the release bars (`signoff run --release`; `SIGNOFF_FLAGS=` for a plain whole run) and its own checks (floorplan and scan targets, reset simulation with both clocks and with `ring_clk` stopped, scan flush, gated flops, ring stop bench, power-up bench, the two intake cases on release 1.3's RTL, crossing delays, power ratios) (`signoff-eco14`, `eco14-own`); ends non-zero while clean-line power misses |
| `make signoff-eco13` | release 1.3's sign-off and its own checks on the rebuilt release 1.3 layout |
| `make eco14-src`, `eco14-synth`, `eco14-derive`, `eco14-prove`, `eco14-layout` | release 1.4's patched copy, resynthesis, change against release 1.3's ECO netlist, proof, and layout stages from release 1.3's ECO layout to GDS and views with SDC |
| `make eco14-before`, `eco14-powerup`, `eco14-ring-stop`, `eco14-crossings`, `eco14-checks`, `eco14-power` | release 1.4's two intake cases on release 1.3's RTL (which must fail), the power-up and ring stop benches on release 1.4's copy, crossing delays, the layout's own checks, power |
| `make signoff-12`, `signoff-base`, `signoff-eco` | release 1.2's sign-off: release 1.1's whole sign-off and own checks, then release 1.2's ECO sign-off and own checks |
| `make eco13-src`, `eco13-synth`, `eco13-derive`, `eco13-prove`, `eco13-layout` | release 1.3's patched copy, resynthesis, change against release 1.2's ECO netlist, proof, and layout stages from release 1.2's ECO layout to GDS and views |
| `make eco13-powerup`, `eco13-powerup-before`, `eco13-powerup-faults`, `eco13-reset-sim`, `eco13-reset-before`, `eco13-ring-stop`, `eco13-crossings`, `eco13-checks`, `eco13-power` | the power-up bench on release 1.3 and on 1.2 (which must fail), its faults, reset simulation with `ring_clk` stopped on 1.3 and 1.2, the ring stop bench on 1.3's copy, crossing delays of both layouts, the layout's own checks, power |
| `make eco-src`, `eco-synth`, `eco-derive`, `eco-prove`, `eco-layout` | the ECO's patched copy, its resynthesis, the change against the routed netlist, its proof, and the layout stages to GDS and views |
| `make mutant-proofs` | the surviving mutant against the RTL on a scope of two units, and a caught one that must fail |
| `make results` | the same results without the sign-off run, and equivalence |
| `make power`, `make power-attribution`, `make power-causes` | idle, clean and full-load power from gate-level bench runs; power by unit and class; power down to causes |
| `make leakage`, `make clock-power` | standard-cell leakage at SS, TT and FF before and after the swaps; clock power of the clock-tree stage |
| `scripts/run_bench.sh` | the slice bench in Verilator, its twelve runs |

`build/` holds every result and is not committed. `make THREADS=N` sets the threads of each
layout run (8 by default; a run repeats exactly at one count). `make doc-picture` writes the
pictures of the routed layout and of release 1.2's ECO region, `make doc-picture13` and `make
doc-picture14` those of releases 1.3 and 1.4.

## Tools

The machine's `signoff` command is the sign-off, and the project needs it: only SIGNOFF PASS is
signed off. Synthesis, layout, four-state simulation and equivalence use the installed tools that
`tools/README.rst` lists with their versions. Also used: OpenROAD (pictures, Python stages),
Verilator 5, KLayout, Python 3 with pytest and NumPy, ImageMagick (the README picture), and the
ASAP7 kit, which the flow reads as the platform `$FLOW_HOME/platforms/asap7` (the Makefile sets
`FLOW_HOME` to the installed flow unless the environment gives it).

## Documents

`doc/spec.rst` (specification and plan), `doc/interface.rst` (ports and behaviour),
`doc/units.rst` (unit contract), `doc/flow.rst` (flow and constraints), `doc/power.rst` (power
report), `doc/integration.rst` (hand-off views and integration notes), `doc/design_review.rst`
(review findings), `runs/runs.rst` (layout runs and records).
