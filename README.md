# Batting-EPM

Batting-EPM is the PAM4 receive error-propagation and burst-statistics
monitor of one four-lane SerDes quad, in ASAP7. Each lane's DSP forwards its
lane clock (1.107 GHz) and four symbols a cycle in 48-symbol windows. Every
accepted window is decoded again by a 4-state reference detector, the middle
32 reference decisions are compared with the DSP's live decisions, and the
resulting error bursts update twelve SRAM tables on the 1.0 GHz core clock.
Firmware reads and clears the tables over the 100 MHz register ring and
predicts the RS(544,514) post-FEC rate from them.

The design has two levels: the lane partition `epm_lane` (90.72 x 83.7 um,
hardened once, placed four times) and the top `batting_epm`
(384.384 x 138.24 um: tables, lane merge, ring).

![Routed top batting_epm, M1 to M7, run 28](runs/batting_epm.png)

The picture shows the routed top of run 28 with its four lanes, drawn by
`scripts/layout_picture.py` from its GDS, M1 to M7.

## Status

The RTL is frozen. The outline is 384.384 x 138.24 um (53,137 um2, 26 M7
periods), moved once after the freeze for the reason in specification
section 8.6; the lane partition is 90.72 x 83.7 um. Run 28, `make signoff`
on one build folder (resumed once from its content-hashed stamps), built
both levels to GDS and ran sign-off at both and every own check.

- **The lane is signed off**: SIGNOFF PASS epm_lane, 26 checks (run 28), and
  SIGNOFF PASS with `--release`, 28 checks (run 29).
- **The top is not signed off.** Run 28 gave SIGNOFF FAIL batting_epm with 27
  checks passed and one failed: static IR drop on VDD 2.97% against the
  top's 2.5%, at the SRAM in the die's north-east corner. The figure is an
  estimate on typical-only SRAM views, in which sign-off counts the SRAMs'
  power twice, and the bump array of the narrower outline ends 19 um short
  of the die's east edge. The release run (run 29) failed the same check.
- Two own checks still fail on run 28: flat hold at FF inside lanes 0 and 3
  (-1.0 ps func, -3.0 ps shift; their `core_clk` pins see 232 and 223 ps of
  slew), and flat RCLK skew at SS (115 ps against 100). Run 30 builds a fix
  for both (lane clock repeaters, far clock pins moved to a nearer leaf) and
  was not finished when this page was written.
- Closed by run 28: band utilization 52.3%, channels 6.912 um, flat CCLK
  tree 73 ps skew and 346 ps insertion at SS (74 and 238 ps at FF), no
  macro input pin above 320 ps (worst 262 ps), SRAM clock pins within 60 ps
  at TT (worst 52 ps), ECO rounds routed with 0 violations, hold positive at
  SS and FF in both modes at both levels' sign-off.

`signoff/pending` lists each open item with its figure and cause, and
`runs/closure.rst` records the runs. The hand-off set of run 28 was built by
`make handoff` (24 files, 14 checks passed); it is not a released set while
the top is not signed off, and no commit is named as the release 1.0
commit.

## Targets and measured results

Each figure names the commit and the run that gave it (`runs/README.rst`).
Run 28 is the closure run, `make signoff` on one build folder; run 29 is
`signoff run --release` at both levels on run 28's databases.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Lane clock, setup at SS with 5% OCV | slack >= 0 at 903.3 ps | lane +33.8 ps; top +11.1 ps (worst of all its clocks, lanes by their views); flat +11.1 ps | lane d27a2f0, run 28; top c02eb0a, run 28; flat `make signoff` run 28 | met |
| Lane clock, hold at SS and FF | slack >= 0 | lane +2.0 ps; top +5.1 ps, worst of both modes and three corners; flat -1.0 ps func, -3.0 ps shift at FF (inside lanes 0 and 3) | run 28 | met at sign-off; flat open |
| Core clock, setup at SS | slack >= 0 at 1.0 ns | inside the top's worst +11.1 ps; inside the lane +33.8 ps | run 28 | met |
| Throughput | >= 2.665 symbols a lane cycle | 2.6667 | bench under run 28 | met |
| Lane size | about 26,000 cells | 25,540 synthesized (DETECTORS = 4) | run 28 | met |
| Top size | about 15,000 own cells | 17,146 synthesized | run 28 (`size` within the 1.5x bar) | met |
| Outline | lane <= 7,594 um2, top <= 53,140 um2 | 7,593.3 and 53,137 um2 | run 28 `goals` | met |
| Lane clock tree | skew <= 100 ps, insertion <= 595 ps | 25 ps, 233 ps at SS, each lane, flat | run 28 own checks | met |
| Top CCLK tree, flat | skew <= 80 ps, insertion <= 350 ps | 73 ps, 346 ps at SS; 74 ps, 238 ps at FF | run 28 own checks | met |
| Top RCLK tree, flat | skew <= 100 ps, insertion <= 595 ps | 115 ps, 383 ps at SS; 96 ps, 262 ps at FF | run 28 own checks | open |
| Clock-pin slew | <= 60 ps at TT | top 55.5 ps; lane 31.2 ps; SRAM clock pins 52 ps | run 28 `clocks`; SRAMs `make checks` | met |
| Macro input pin slew | <= 320 ps at SS | worst 262 ps (`u_lane0/cfg_data[29]`), 0 of 1,012 over | run 28 own checks | met |
| Capture spread | <= 40 ps at SS and FF | worst lane 4.4 ps SS, 4.6 ps FF (flat) | run 28 own checks | met |
| SLVT share | <= 32% of cells | 0.6% lane, 0.8% top | run 28 own checks | met |
| Starting utilization | 58% lane, 52% top band, within 1 point | 58.1% lane; 52.3% top band | run 28 own checks | met |
| Channels | <= 12 um | 6.912 um | run 28 own checks | met |
| Static IR drop | 0.5% lane, 2.5% top (3% in all) | lane 0.30% VDD, 0.22% VSS; top 2.97% VDD, 2.11% VSS (estimates on typical-only SRAM views, which count the SRAMs' power twice) | run 28 | lane met; top open |
| Power (estimate) | 100 mW budget | lane 9.29 mW; top 105.1 mW at TT with the SRAMs counted twice | run 28 | estimate |
| DRC, LVS | no error beyond a stock block's | lane pass; top pass | run 28 | met |
| Scan shift | every chain intact | top 24 chains, 25,642 flops; lane 5 chains, 5,447 flops | run 28 own checks | met |
| Mutants | 85% of 30, 70% of 20 control | top 29 of 30, 19 of 20; lane 26 of 30, 16 of 20 | run 28 | met |
| Coverage | 90% lines and branches | top 100% and 99.6%; lane 100% and 99.4% | run 28 | met |

## Tools

The tools are the machine's: Yosys (with `read_slang`), OpenROAD and
OpenSTA, KLayout, Verilator, Icarus Verilog, Python 3, GNU make, and the
installed `signoff` command, which is the project's sign-off. Only SIGNOFF
PASS counts as signed off. `.ci/run` installs what the test command needs
and runs it.

## Building

| Command | Result | Wall time (run 28, 15 cores) |
|---|---|---|
| `make ci` | the test command: lock, model tests, testbench, mutants and coverage at both levels, lane through global placement with its floorplan check, early sign-off of both levels | about 15 min (CI) |
| `make lane` | the lane from RTL to GDS, with its abstract and timing views | about 4 h 40 min from an empty folder (run 28: 2 h 6 min to fill on a shared machine, 2 h 18 min ECO) |
| `make top` | the top from RTL to GDS on the lane's views | about 4 h 10 min (run 28: 1 h 9 min to fill, 2 h 10 min ECO, 40 min clock ECO) |
| `make signoff` | both levels from a clean checkout to GDS and views, `signoff run` at both levels and every own check | about 10 h over two sessions in run 28; sign-off 45 min a level, own checks about 50 min beside it |
| `make handoff RUN=<name>` | the hand-off set in `build/handoff/` from the finished databases, with its checks and manifest | 8 min 26 s (run 28) |
| `make checks` | the project's own measurements alone (flat timing, capture spread, clock trees, macro pin slew, SLVT, utilization, channels, M7 reservation, scan shift) | part of `make signoff` |
| `make -f model/model.mk model-test` | the reference model's own tests | under a minute |

Every stage runs when the content of its inputs changes, so a `make signoff`
that outlasts a session resumes in the same build folder. `make` runs eight
threads a stage, and sign-off four jobs.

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
| `scripts/` | the project's own measurements and the hand-off |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the runs table, run records and layout pictures |
