# Batting-EPM

Batting-EPM is the PAM4 receive error-propagation and burst-statistics
monitor of one four-lane SerDes quad, in ASAP7. Each lane's DSP forwards its
lane clock (1.107 GHz) and four symbols a cycle in 48-symbol windows. Every
accepted window is decoded again by a 4-state reference detector, the middle
32 reference decisions are compared with the DSP's live decisions, and the
resulting error bursts update twelve SRAM tables on the 1.0 GHz core clock.
Firmware reads and clears the tables over the 100 MHz register ring and
predicts the RS(544,514) post-FEC rate from them.

The design has two levels: the lane partition `epm_lane` (hardened once,
placed four times) and the top `batting_epm` (tables, lane merge, ring).

![Routed lane partition epm_lane, M1 to M7](runs/epm_lane.png)

![Routed top batting_epm, M1 to M7](runs/batting_epm.png)

The pictures show the routed lane partition as signed off in run 11 and the
routed top of run 23, signed off in run 24 on the former 399.168 um outline,
drawn by `scripts/layout_picture.py` from their GDS, M1 to M7.

## Status

The RTL is frozen. The outline was moved once after the freeze, for the
reason that specification section 8.6 gives: the north band started at
50.4% against 52% within one point (`scripts/utilization.tcl` on run 23).
It is now 384.384 x 138.24 um, 53,137 um2 (2.78:1), 26 M7 periods, with the
lane partition unchanged and channels of 6.912 um. On this outline the band
starts at 52.3% (run 27, scan stage), within the target.

Neither level is signed off at the present commit. Run 24 gave SIGNOFF PASS
for the top on the former outline, which the locked outline goal of
53,140 um2 no longer admits, and run 22 for the lane before this closure's
changes to the ECO stage and the timing views. The closure run (run 28,
`make signoff` from a fresh clone) was in its lane ECO stage when this page
was last written (`runs/closure.rst`). Open items are listed in
`signoff/pending` with their figures.

Changes of the closure, with the runs that decided them (`runs/closure.rst`):
the grid keeps its M5 straps clear of the top's M5 pins and gives the top its
supply pins on M9; the top SDC puts the 320 ps slew limit on every pin, and
the lane's timing views carry it on every input; each SRAM and each lane
clock pin has a buffer of its own; the ECO stage routes each round in a
session of its own, balances the CCLK columns and the lanes on the routed
extraction, steps up clock nodes with slow edges and repeats long port nets;
the timing views are written from the written extraction and state the
measured clock latencies. `make handoff` builds the hand-off set
(`scripts/handoff.mk`); it has run only on run 23's databases, where its
Liberty and supply-pin checks failed as the views then stood.

The figures below come from runs 22 to 24 on the former outline unless a row
names run 27.

The table below gives the specification's targets against measured results.
Each figure names the commit and the run that gave it.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Lane clock, setup at SS with 5% OCV | slack >= 0 at 903.3 ps | lane +34.0 ps; top +16.4 ps (worst of all its clocks, lanes by their views); flat +16.4 ps | lane 0f7b1a7, run 22; top b68e412 and 951f8bc, run 24; flat `make checks` on runs 23 and 22 | met |
| Lane clock, hold at SS and FF | slack >= 0 | lane +2.2 ps; top +3.5 ps, worst of both modes and three corners; flat +2.4 ps | runs 22 and 24; flat on runs 23 and 22 | met |
| Core clock, setup at SS | slack >= 0 at 1.0 ns | inside the top's worst +16.4 ps (all clocks); inside the lane +34.0 ps | runs 24 and 22 | met |
| Throughput | >= 2.665 symbols a lane cycle | 2.6667 | bench under runs 24 and 22 | met |
| Lane size | about 26,000 cells | 25,540 synthesized (DETECTORS = 4) | 0f7b1a7, run 22; choice in `runs/detectors.rst` | met |
| Top size | about 15,000 own cells | 17,144 cells, buffers and ties aside | run 24 (`size` passes within the 1.5x bar) | met |
| Lane clock tree | skew <= 100 ps, insertion <= 595 ps | 24.9 ps, 202 ps (lane alone) | 0f7b1a7, run 22 `clocks` | met (flat below) |
| Top clock trees | CCLK skew <= 80 ps, insertion <= 350 ps; RCLK <= 100 ps, <= 595 ps; clock-pin slew <= 60 ps at TT | flat: CCLK 127 ps skew, 391 ps insertion at SS (94 and 259 ps at FF); RCLK 50 ps, 349 ps at SS; clock-pin slew 51.7 ps at TT (registers) | `make checks` on runs 23 and 22; run 24 `clocks` | RCLK and slew met; CCLK open |
| Lane clock trees, flat | skew <= 100 ps, insertion <= 595 ps | 25 ps, 233 ps at SS, each lane | `make checks` on runs 23 and 22 | met |
| Capture spread | <= 40 ps at SS and FF | worst lane 4.4 ps SS, 4.6 ps FF (flat, routed and extracted, both levels) | `make checks` on runs 23 and 22 | met |
| SLVT share | <= 32% of cells | 0.6% lane, 0.9% top | `make checks` on runs 22 and 23 | met |
| Starting utilization | 58% lane, 52% top band | 58.1% lane; 52.3% top band on the 384.384 um outline (50.4% on the former one) | `make checks` on the scan stages of runs 22 and 27 | met |
| Static IR drop | 0.5% lane, 2.5% top (3% in all) | lane 0.30%; top 2.25% VDD, 2.09% VSS (estimates on typical-only SRAM views, which count the SRAMs' power twice) | runs 22 and 24 | met on the former outline |
| DRC, LVS | no error beyond a stock block's | lane pass; top pass | runs 22 and 24 | met |
| Scan shift | every chain intact | top 24 chains, 25,642 flops; lane 5 chains, 5,447 flops | `make checks` on runs 23 and 22 | met |
| Mutants | 85% of 30, 70% of 20 control | top 29 of 30, 19 of 20; lane 26 of 30, 16 of 20 | runs 24 and 22 | met |
| Coverage | 90% lines and branches | top 100% and 99.6%; lane 100% and 99.4% | runs 24 and 22 | met |

## Using it

The tools are the machine's: Yosys (with `read_slang`), OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, make, and the
installed `signoff` command, which is the project's sign-off and is needed
for every check below. Only SIGNOFF PASS counts as signed off.

| Command | Result |
|---|---|
| `make ci` | the test command: lock, model tests, testbench, mutants and coverage at both levels, lane through global placement with its floorplan check, early sign-off of both levels |
| `make lane` | the lane from RTL to GDS, with its abstract and timing views |
| `make top` | the top from RTL to GDS on the lane's views |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on both levels and the project's own checks |
| `make checks` | the project's own measurements (flat timing, capture spread, clock trees, macro pin slew, SLVT, utilization, channels, M7 reservation, scan shift) |
| `make handoff RUN=<name>` | the hand-off set in `build/handoff/` from the signed-off databases, with its checks and manifest |
| `make -f model/model.mk model-test` | the reference model's own tests |

`.ci/run` installs what the checks need and runs `make ci`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `sim/` | the project's simulation models of the two SRAM macros |
| `tb/` | the self-checking top-level testbench and the four-state check |
| `model/` | the bit-exact reference model and its vector generator |
| `tests/` | unit benches of the RTL, generated vectors and bad inputs of the checks |
| `sdc/` | constraints by level and mode |
| `flow/` | the Yosys and OpenROAD scripts, one a stage |
| `scripts/` | the project's own measurements |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the runs table, run records and layout pictures |
