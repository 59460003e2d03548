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

![Floorplan of release 1.4's top batting_epm](runs/batting_epm_floorplan.png)

The floorplan of release 1.4's top (run 67's database), drawn by
`scripts/floorplan_picture.py` (`make floorplan-pictures
PICTURE_LANE=build/epm_lane_fix PICTURE_TOP=build/batting_epm_fix PICTURE_LABEL='release 1.4'`)
from `build/batting_epm_fix/final.def`, with the lanes' cells from
`build/epm_lane_fix/final.def`. The four lane partitions `u_lane0` to `u_lane3`
sit along the south edge with 6.912 um channels between them, and the
twelve SRAMs (`u_engine0` to `u_engine3`, each with `u_pattern`, `u_burst`
and `u_spacing`) along the north edge. The white band between them has no
rows. Placed cells are coloured by class: registers, clock tree cells, hold
and capture delay buffers, and other logic. Fillers, taps, decaps, pins,
routing, the M7 reservation blockages and power straps are not drawn, and a
single row is less than one pixel at this scale.

![Floorplan of the lane partition epm_lane, release 1.4](runs/epm_lane_floorplan.png)

The lane partition of release 1.4 (runs 65 and 66's database), drawn by the
same script from `build/epm_lane_fix/final.def`, with its cells coloured as above.
Each cell is drawn a third of a row short, so that the rows stay apart.

## Status

### Release 1.4: functional ECO, signed off (runs 62 to 67)

Release 1.4 is the released design. It mends two faults of release 1.3's
function, as a functional ECO of both levels on release 1.3's routed
databases (`eco/fix.mk`, specification section 18,
`runs/fix_release_1_4.rst`). An APPLY whose write met the start of its own
target's queued send was lost (design review S7): `ring_bridge` now drives
`push_take` from `push_start`. Status word 8 missed lost records under long
overload (design review M13): `error_event` now passes the records lost in
a cycle, 0 to 5, and `lane_ctrl` adds them. The RTL, bench and unit-bench
changes are patches in `eco/release_1_4/`, applied after release 1.2's to a
copy (`make fix-sources`). Each level's ECO copies the changed cones into
the routed database, adds the new scan flops on their own clock, takes the
dead registers out of their chains (`flow/fix_registers.tcl`,
`fix_cones.py`, `fix_patch.tcl`) and routes in rounds
(`flow/fix_rounds.tcl`, release 1.2's electrical round); the top then has a
clock-pin slew round (`flow/fix_clock.tcl`). Sign-off configurations
`signoff/epm_lane_fix.toml` and `signoff/batting_epm_fix.toml` hold the same
limits and a `[frozen]` table whose start is release 1.3's final database.
`make handoff RUN=<name>` builds release 1.4's hand-off set
(`make fix-handoff`), and `make handoff-1.3` release 1.3's.

- Tests: bench runs `level_change` and `core_ring_reset` sweep APPLY across
  its target's queued send and across the resends after a core and a ring
  reset, judged by the lane's decode and the alarm; `fifo_full` holds every
  FIFO full over 640 windows of 16 bursts and balances records reached plus
  word 8 against records formed. Each fails on release 1.3's RTL (one
  offset per sweep; word 8 62 records short on lane 0) and passes on
  release 1.4's. Sign-off's faults check plants each fault again in a copy
  (`tests/cases/faults/`, release 1.4's RTL without one mend) and requires
  `level_change` or `fifo_full` to fail: 2 of 2 at the top, 1 of 1 at the
  lane.
- Lane (runs 65, 66): routed with 0 router violations, no start cell moved,
  0 slew and capacitance misses. SIGNOFF PASS epm_lane_fix with `--record`
  at 9d93c41 and with `--release` at 2a1a4ca (30 checks). The -0.7 ps of
  hold that run 65's stage report gave was that report session's reading,
  which times FF without the extraction; read with it, +5.0 ps.
- Top (run 67): the edit copies 54 cells and removes the five `push_take`
  flops and 18 cells of their logic; round 1 routed with 0 violations and
  no electrical miss. The first sign-off failed one clock pin's slew at TT
  (`u_ring.delivered[0]/CLK`, 75.1 ps against 60, on a ring leaf that the
  route had drawn afresh); the clock round moved it to the nearest ungated
  ring leaf (sign-off's worst register clock pin then 49.7 ps). SIGNOFF
  PASS batting_epm_fix with `--record` at d2351a8 (31 checks) and with
  `--release` at 0ef3395 (32 checks, record included). The own checks on the mended top
  (`make fix-checks`) all passed at d2351a8: flat timing, capture spread,
  clock tree, macro pin slew, SLVT share, utilization, channels, M7
  reservation, scan shift of both levels and the four-state check.
  `make handoff RUN=run67` built the set (24 files, 14 checks, every one
  PASS) on uncommitted changes over d2351a8.

![Routed top of release 1.4, M1 to M7, run 67](runs/batting_epm_fix.png)

| Release 1.4 target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Faults of S7 and M13 | bench cases fail on release 1.3, pass on release 1.4 | fail at one offset per sweep and 62 records short on 1.3; pass on 1.4; faults check 2 of 2 (top), 1 of 1 (lane) | bench builds at 1d3e59f; 66, 67 | met |
| Bench, mutants, coverage | pass; 85% of 30 and 70% of 20; 90% | pass; lane 26/30, 16/20, top 29/30, 19/20; lane 100% and 100%, top 100% and 99.8% | 66, 67 | met |
| Lane setup, hold | slack >= 0 | +12.7 ps, +3.0 ps | 66 | met |
| Top setup, hold | slack >= 0 | +10.6 ps, +3.6 ps | 67 | met |
| Top flat timing (own check) | slack >= 0 | setup +10.6 ps; hold +5.9 ps func SS, +3.7 ps func FF, +2.7 ps shift FF | 67 | met |
| Clock-pin slew at TT | <= 60 ps | top worst register pin 49.7 ps | 67 | met |
| Power | lane <= 9.10 mW, top <= 104.4 mW | 9.040 mW, 103.33 mW | 66, 67 | met |
| Cell area | lane <= 4,510 um2, top <= 3,202.0 um2 | 4,492.8, 3,201.5 um2 | 66, 67 | met |
| Start cells moved | 0 | 0, 0 | 66, 67 | met |
| Cells added, removed, resized | lane <= 123, 144, 0; top <= 54, 23, 0 | lane 123, 144, 0; top 54, 23, 0 | 66, 67 | met |
| SIGNOFF PASS epm_lane_fix | pass | SIGNOFF PASS, 30 checks (`--release`) | 66 at 2a1a4ca | met |
| SIGNOFF PASS batting_epm_fix | pass | SIGNOFF PASS, 32 checks (`--release`) | 67 at 0ef3395 | met |

### Release 1.3: power and area recovery, signed off (runs 58 to 60)

Release 1.4 supersedes it; `make handoff-1.3 RUN=<name>` builds its set.

Release 1.3 recovers power and area on release 1.2's routed databases at
both levels, with one ECO stage a level (`flow/power_recovery.tcl`, `make
power-lane power-top`). The top has a timing stage after its recovery that
restores the electrical limits and the start's slack in routed rounds
(`flow/power_hold.tcl`), and a stage that gives its database the recovered
lane's abstract (`flow/power_abstract.tcl`). Each level has a sign-off
configuration of its own (`signoff/epm_lane_power.toml`,
`signoff/batting_epm_power.toml`), with release 1.2's limits and a
`[frozen]` table whose start is release 1.2's final database. The analysis
and the record are in `runs/power_release_1_3.rst` (`make power-analysis`).
The function, RTL, bench, ports, pins and outline are release 1.2's.

- **Lane: SIGNOFF PASS epm_lane_power**, run 47 (`--record`, 28 checks,
  goals 8 of 8) at 1d4467a and **run 58 with `--release` (29 checks,
  record included)** at b2d14a2, on run 46's lane.
- **Top: SIGNOFF PASS batting_epm_power**, run 59 (`--record`, 30
  checks, goals 9 of 9) at b2d14a2 and **run 60 with `--release`
  (31 checks, record included)** at b2d14a2, on run 55's top. Every
  own check on the recovered top passed (`make power-checks`, run 55).
- Power at TT on the workload: the lane 9.050 mW against 9.286 mW (2.5%
  less); the top's own cells 5.318 mW against 6.186 mW (14.0% less),
  103.37 mW in all against 105.19 mW with the SRAMs counted twice. The 5%
  aim is met at the top and missed at the lane: its registers' 4.36 mW
  (already at the smallest scan flop), its clock wires' switching, and the
  hold that register and logic flavour changes would spend limit it.
- Release 1.2's configurations were signed off again by run 50, `make
  signoff` in run 44's folder (built from an empty folder at 908c099),
  at 6c3c519 to b2d14a2, and run 61 finished its last step there: SIGNOFF
  PASS epm_lane_power and batting_epm_power on the same build (see section
  Building for its steps).
- `make handoff-1.3 RUN=<name>` (`make handoff` before release 1.4) builds release 1.3's hand-off set into
  `build/release_1.3/handoff/` (run 55's databases: 24 files, 14 checks, every one PASS, manifest at 0b6267b); `make handoff-1.2`
  builds release 1.2's.
- Open: the lane's 5% aim (2.5% reached). The top's worst clock pin at TT
  reads 56.4 ps against 56.1 ps in release 1.2 (limit 60 ps). No `make
  signoff` from an empty folder with release 1.3 has run in one piece (run
  44 and run 50 together took 9 h 47 min on a shared machine). The GDS
  stream is not byte for byte repeatable, so a lane streamed again needs
  its own sign-off again before the top's. The lane's FIFO backlog fault
  (design review M13) is release 1.2's and 1.3's, and release 1.4 mends
  it.

| Release 1.3 target | Limit | Release 1.2 | Release 1.3 | Run | State |
|---|---|---|---|---|---|
| Lane power at TT, workload | 5% less than 9.286 mW (aim) | 9.286 mW | 9.050 mW (2.5% less) | 47 | aim missed, limits in the record |
| Top own-cell power at TT | 5% less than 6.186 mW (aim) | 6.186 mW | 5.318 mW (14.0% less) | 59 | met |
| Power goals (`power_mw`) | lane <= 9.1 mW, top <= 104.4 mW | 9.286, 105.19 mW | 9.050, 103.37 mW | 47, 59 | met |
| Cell area | lane <= 4,500 um2 goal, top <= 3,200.5 um2 goal | 4,653.5, 3,396.0 um2 | 4,495.7, 3,200.4 um2 | 47, 59 | met |
| Cells moved | 0 | | lane 0, top 0 | 47, 59 | met |
| Cells removed, resized, added | within the estimates | | lane 1,402, 468, 0; top 1,667, 1,404, 22 | 47, 59 | met |
| Nets rerouted | lane <= 5,000, top <= 8,000 | | 4,412, 5,158 | 47, 59 | met |
| Lane setup, SS, 5% OCV | >= +33.8 ps | +33.8 ps | +36.0 ps | 47 | met |
| Lane hold, FF | >= +2.0 ps | +2.0 ps shift, +4.0 ps func | +2.7 ps shift, +4.7 ps func | 47 | met |
| Top setup, SS | >= +10.0 ps | +10.0 ps | +11.2 ps | 59 | met |
| Top hold, FF, both modes | >= +3.7 ps | +3.7 ps | +5.9 func, +3.9 shift ps | 59 | met |
| Flat setup SS, hold FF | >= +10.0, +3.7 func, +2.0 shift | +10.0, +3.7, +2.0 ps | +11.2 ps setup; +4.4 ps func, +2.4 ps shift hold | 55 own checks | met |
| Clock-pin slew at TT | <= 60 ps | lane 31.2, top 56.1 ps | lane 39.9, top 56.4 ps | 47, 55 | met |
| Slew, capacitance | 320 ps, Liberty | 0 over (315.5 ps worst) | 0 over (worst slew 307.9 ps at `eco_252/A1`, worst load 20.4 of 23.0 fF at SS) | 59 | met |
| Flat clock trees at SS | CCLK 80/350, lanes and RCLK 100/595 ps | CCLK 67/332, RCLK 95/367, lanes 26/233 ps | CCLK 73/335, RCLK 52/344, lanes 26/233 ps | 55 own checks | met |
| Capture spread | <= 40 ps | 4.4 / 4.6 ps | 4.3 / 4.5 ps | 55 own checks | met |
| Static IR drop | lane 0.5%, top 2.5% | 0.30%, 1.706% | 0.28%, 1.705% | 47, 59 | met |
| Equivalence, gate simulation, DRC, LVS | pass | pass | pass at both levels | 47, 59 | met |
| Mutants, coverage | 85% and 70%; 90% | lane 26/30, 16/20; top 29/30, 19/20 | the same; coverage 100% and 99.6% | 47, 59 | met |
| Scan shift, four-state check | every chain intact, no X | 24 chains | 24 chains, 25,654 flops; pass | 55 own checks | met |


### Release 1.2 and earlier

The RTL is frozen. The outline is 384.384 x 138.24 um (53,137 um2, 26 M7
periods), moved once after the freeze for the reason in specification
section 8.6; the lane partition is 90.72 x 83.7 um. Run 31, `make signoff`
from a fresh clone on one empty build folder, built both levels to GDS and
ran sign-off at both and every own check (`runs/closure_second.rst`). Run
36 rebuilt the top from its clock ECO stage at 3cd1280 on run 31's
databases, the lane unchanged, and ran the top's sign-off with `--record`
and every own check again; run 37 is `signoff run --release` at both
levels on those databases (`runs/closure_third.rst`).

- **Both levels are signed off.** SIGNOFF PASS epm_lane (run 31, 26 checks;
  run 37 with `--release`, 28 checks) and SIGNOFF PASS batting_epm (run 36,
  28 checks; run 37 with `--release`, 30 checks).
- **No target of the specification is open**, and `signoff/pending` is
  empty. Power stays an estimate (105.1 mW at TT with the SRAMs counted
  twice, against the 100 mW estimate of specification section 9.2). The
  last open target, the flat CCLK tree's insertion at SS (354.8 ps
  against 350 ps in run 31), reads 328 ps with 65 ps of skew in run 36
  (`scripts/clock_tree.tcl`). The clock ECO stage now moves each lane's
  clock buffer beside the CCLK root, feeds the two lanes over 100 um away
  from the clock pin's net, and splits every lane wire with a repeater at
  its middle (specification section 10.3).
- **Release 1.1 is commit e98728a**, whose `make signoff` builds run 36's
  databases: run 31's lane and run 36's top. Release 1.0 (14cb232) built
  run 31's, with the CCLK insertion open. The commits after e98728a change
  no build file.
- Closed by run 31 and measured again in run 36: the top's static drop
  (1.23% VDD, 1.71% VSS; a second M7 pair each period and a 10 x 4 bump
  array, `runs/ir_grid.rst`), flat hold at FF (+4.0 ps func, +2.0 ps
  shift), the flat RCLK tree (91 ps skew, 360 ps insertion at SS), band
  utilization 52.3%, channels 6.912 um, capture spread 4.4/4.6 ps, no macro
  input pin above 320 ps (worst 254 ps), SRAM clock pins within 60 ps at TT
  (worst 53 ps), every ECO round routed with 0 violations.

- **Release 1.2 is signed off** (section below): a functional ECO of the
  top, SIGNOFF PASS batting_epm_eco in run 41 (`make signoff`) and run 43
  (`--release`), with the lane of release 1.1 (run 42 with `--release`).
  The release commit is the one that carries runs 41 to 43's record; it
  and the commits after 05cecaf change no build file or check.

`make handoff-1.2 RUN=<name>` builds release 1.2's hand-off set, and
`make handoff-1.1 RUN=<name>` release 1.1's from run 36's databases
(section Building).

### Release 1.2: functional ECO, signed off (runs 41 and 43)

Release 1.2 adds a saturation flag for each table, read at counter index
0x87, and the ID 0x4550_4D02 (interface document, section 10). It is an
ECO: `rtl/`, the bench, the model and the frozen flow stay as released, the
change is a patch in `eco/` that make applies to a copy, and the ECO stage
(`flow/eco_patch.tcl`, `flow/eco_rounds.tcl`, `flow/eco_electrical.tcl`)
works on release 1.1's routed top, with its own sign-off configuration
`signoff/batting_epm_eco.toml` (same limits, a `[frozen]` table and goals).

- **Run 41**, `make signoff` at a4178c9 on run 38's build folder (every
  database up to date by content; 1 h 39 min on this machine, wall times
  vary with the machine): SIGNOFF PASS epm_lane (28 checks), SIGNOFF PASS
  batting_epm (30, record 18 of 18, release 1.1's figures) and **SIGNOFF
  PASS batting_epm_eco (30 checks)**, with every own check on both tops.
- **Release runs at 05cecaf on run 41's databases**: run 42 SIGNOFF PASS
  epm_lane (28 checks) and run 43 **SIGNOFF PASS batting_epm_eco (31
  checks, record 18 of 18)** with `--release`. `make handoff RUN=run43`
  built the hand-off set (24 files, 14 checks) in 3 min 57 s.
- Run 38 built both frozen levels from an empty folder (4 h 52 min), and
  its ECO failed sign-off; run 40 fixed the ECO stage and left 7 pins over
  the slew limit, which run 41's slew round closes with repeaters towards
  far loads (`runs/eco_release_1_2.rst`).
- `make handoff-1.2 RUN=<name>` builds release 1.2's hand-off set from the
  ECO's database and the frozen lane into `build/release_1.2/handoff/`;
  `make handoff-1.1` builds release 1.1's.

![Routed top of release 1.2, M1 to M7, run 41](runs/batting_epm_eco.png)

| ECO target (run 41 unless named) | Limit | Measured | State |
|---|---|---|---|
| Cells moved | 0 (goal) | 0 | met |
| Cells added | <= 700 (goal) | 644 (530 copied gates, 12 flag flops, 57 read taps, 4 hold buffers, 21 slew buffers, 20 repeaters); 103 removed | met |
| Nets rerouted | <= 9,700 (goal) | 3,244 | met |
| Pins, pin order, outline, placement, ports | unchanged | unchanged (`frozen` 6 of 6) | met |
| Equivalence with the patched RTL's synthesis, and with the RTL | every register | proved (`equiv`, `rtl`) | met |
| Gate simulation of the bench | every run passes | pass (24 of 24) | met |
| Setup, hold (all modes and corners) | slack >= 0 | +10.0 ps SS, +3.7 ps FF (`slack` 42 of 42) | met |
| Clock-pin slew at TT | <= 60 ps | 56.1 ps (run 38: 230.4 ps) | met |
| Slew, capacitance | 320 ps, Liberty | 0 pins over; worst slew 315.5 ps (`eco_355/A2`), worst load 17.5 of 23.0 fF (run 40: 7 pins over slew) | met |
| Static IR drop | 2.5% | 1.23% VDD, 1.71% VSS | met |
| Flat CCLK tree at SS | 80 / 350 ps | 67 / 332 ps; RCLK 95 / 367 ps against 100 / 595 ps; lanes 26 / 233 ps (run 38: CCLK 118 / 382 ps) | met |
| Flat timing | slack >= 0 | setup +10.0 ps SS, hold +3.7 ps func and +2.0 ps shift FF; capture spread 4.4 / 4.6 ps; macro pins worst 254 ps; SLVT 0.7%; channels 6.912 um; M7 26 bands | met |
| Starting utilization | 52% within 1 point | 52.4%, patched netlist at the frozen scan stage (run 40: 56.2% on the patch stage) | met |
| DRC, LVS, mutants, coverage | as the top | pass; 29 of 30, 19 of 20; 100% and 99.6% | met |
| Scan shift, four-state check | intact, no X | 24 chains, 25,654 flops (chains 1, 4, 5: 388, 384, 384 elements); pass | met |

## Targets and measured results

Each figure names the commit and the run that gave it (`runs/README.rst`).
Run 31 is the closure run, `make signoff` from a fresh clone (lane stages at
512155f with restamped grid stamps, top stages at dca6480); run 36 rebuilt
the top from its clock ECO stage at 3cd1280 on run 31's databases, with the
top's sign-off, its `--record` and every own check; run 37 is `signoff run
--release` at both levels on run 36's databases. Lane figures are run 31's
(run 36 did not rebuild the lane), top and flat figures run 36's.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Lane clock, setup at SS with 5% OCV | slack >= 0 at 903.3 ps | lane +33.8 ps (run 31); top +12.9 ps (worst of all its clocks, lanes by their views); flat +12.9 ps (run 36) | runs 31, 36 | met |
| Lane clock, hold at SS and FF | slack >= 0 | lane +2.0 ps (run 31); top +4.6 ps, worst of both modes and three corners; flat +4.0 ps func, +2.0 ps shift at FF (run 36) | runs 31, 36 | met |
| Core clock, setup at SS | slack >= 0 at 1.0 ns | inside the top's worst +12.9 ps (run 36); inside the lane +33.8 ps (run 31) | runs 31, 36 | met |
| Throughput | >= 2.665 symbols a lane cycle | 2.6667 | bench under runs 31 and 36 | met |
| Lane size | about 26,000 cells | 25,540 synthesized (DETECTORS = 4) | run 31 | met |
| Top size | about 15,000 own cells | 17,146 synthesized | runs 31 and 36 (`size` within the 1.5x bar) | met |
| Outline | lane <= 7,594 um2, top <= 53,140 um2 | 7,593.3 and 53,137 um2 | runs 31 and 36 `goals` | met |
| Lane clock tree | skew <= 100 ps, insertion <= 595 ps | 26 ps, 233 ps at SS, each lane, flat | run 36 own checks | met |
| Top CCLK tree, flat | skew <= 80 ps, insertion <= 350 ps | 65 ps, 328 ps at SS; 41 ps, 207 ps at FF (run 31: 78 ps, 355 ps at SS) | 3cd1280, run 36 own checks | met |
| Top RCLK tree, flat | skew <= 100 ps, insertion <= 595 ps | 91 ps, 360 ps at SS; 76 ps, 246 ps at FF | run 36 own checks | met |
| Clock-pin slew | <= 60 ps at TT | top 53.0 ps (run 36); lane 31.2 ps (run 31); SRAM clock pins 53 ps (run 36) | `clocks`; SRAMs own checks | met |
| Macro input pin slew | <= 320 ps at SS | worst 254 ps (`u_lane0/cfg_data[26]`), 0 of 1,012 over | run 36 own checks | met |
| Capture spread | <= 40 ps at SS and FF | worst lane 4.4 ps SS, 4.6 ps FF (flat) | run 36 own checks | met |
| SLVT share | <= 32% of cells | 0.6% lane, 0.7% top | run 36 own checks | met |
| Starting utilization | 58% lane, 52% top band, within 1 point | 58.1% lane; 52.3% top band | run 36 own checks | met |
| Channels | <= 12 um | 6.912 um | run 36 own checks | met |
| Static IR drop | 0.5% lane, 2.5% top (3% in all) | lane 0.30% (run 31); top 1.23% VDD, 1.71% VSS (run 36) (estimates on typical-only SRAM views, which count the SRAMs' power twice) | runs 31, 36 | met |
| Power (estimate) | 100 mW budget | lane 9.29 mW (run 31); top 105.1 mW at TT with the SRAMs counted twice (run 36) | runs 31, 36 | estimate |
| DRC, LVS | no error beyond a stock block's | lane pass (run 31); top pass (run 36) | runs 31, 36 | met |
| Scan shift | every chain intact | top 24 chains, 25,642 flops; lane 5 chains, 5,447 flops | run 36 own checks | met |
| Mutants | 85% of 30, 70% of 20 control | top 29 of 30, 19 of 20 (run 36); lane 26 of 30, 16 of 20 (run 31) | runs 31, 36 | met |
| Coverage | 90% lines and branches | top 100% and 99.6% (run 36); lane 100% and 99.4% (run 31) | runs 31, 36 | met |

## Tools

The tools are the machine's: Yosys (with `read_slang`), OpenROAD and
OpenSTA, KLayout, Verilator, Icarus Verilog, Python 3, GNU make, and the
installed `signoff` command, which is the project's sign-off. Only SIGNOFF
PASS counts as signed off. `.ci/run` installs what the test command needs
and runs it.

## Building

| Command | Result | Wall time (15 cores; varies with the machine) |
|---|---|---|
| `make ci` | the test command: lock, model tests, lock, design and bench of every configuration, mutants and coverage of release 1.4's two (the frozen releases' RTL and bench cannot change, and their mutants and coverage stand in their sign-off runs), the patched model's tests, the ring bridge unit bench, the lane FIFO balance bench on release 1.2's units (a listed miss, design review M13) and on release 1.4's (a pass), lane through global placement with its floorplan check, early sign-off of both levels | about 17 to 28 min (1,028 s at d2351a8 beside one layout run, 1,289 s at f06bedf beside two) |
| `make lane` | the lane from RTL to GDS, with its abstract and timing views | 1 h 59 min from an empty folder (25 min to fill, 1 h 25 min ECO) |
| `make top` | the top from RTL to GDS on the lane's views | 1 h 44 min on the lane's views (34 min to fill, 53 min ECO, 15 min clock ECO); the clock ECO stage of 3cd1280 took 21 min in run 36 |
| `make signoff` | both frozen levels from a clean checkout to GDS and views, release 1.2's ECO stage, release 1.3's recovery of both levels with the top's timing and abstract stages, release 1.4's ECO of both levels, `signoff run` on `epm_lane`, `batting_epm`, `batting_epm_eco`, `epm_lane_power`, `batting_epm_power`, `epm_lane_fix` and `batting_epm_fix`, and every own check on each top | run 44 (908c099, empty folder): lane 1 h 50 min, lane sign-off 25 min, top and its sign-off 2 h 9 min, ECO and its sign-off 1 h 40 min (6 h 4 min); run 50 (same folder, 6c3c519 to b2d14a2, release 1.2 up to date): lane sign-off 25 min, top sign-off beside the lane's recovery 1 h 18 min, ECO and lane sign-offs beside the top's recovery 1 h 33 min, then the recovered top's sign-off (see `runs/power_release_1_3.rst`); from an empty folder the whole run takes more than one 8-hour session |
| `make fix-lane`, `make fix-top`, `make signoff-fix-lane`, `make signoff-fix-top`, `make fix-checks`, `make fix-unit-test`, `make fix-handoff RUN=<name>` | release 1.4 alone: each level's functional ECO on release 1.3's routed database with its views, their sign-off, the own checks on the mended top, the record balance of the mended units, and release 1.4's hand-off set | lane edit 2 min and a route round about 20 min (runs 64, 65); top edit 75 s, its round 17 min, electrical round 15 min, clock round 20 min, views and GDS 4 min (run 67); sign-off 36 to 47 min a level, own checks 30 min |
| `make power-lane`, `make power-top`, `make power-analysis`, `make power-clock-slew`, `make power-checks` | release 1.3 alone: each level's recovery stage on release 1.2's routed database with its views, the top's timing stage and abstract stage, the power and area tables by group and origin before and after, the clock-pin slew at TT, and the own checks on the recovered top | lane stage 53 min (run 46); top stage about 1 h (run 46), timing stage 20 min (run 55); power-checks 20 min (run 55); analysis 3 min |
| `make floorplan-pictures` | the floorplan pictures of `runs/` from the routed DEFs (`PICTURE_LANE`, `PICTURE_TOP` name the release's folders) | 14 s |
| `make handoff RUN=<name>` | the newest release's hand-off set, release 1.4's in `build/release_1.4/handoff/`; `make handoff-1.3 RUN=<name>` builds release 1.3's in `build/release_1.3/handoff/`, `make handoff-1.2 RUN=<name>` builds release 1.2's in `build/release_1.2/handoff/` (the ECO's top, the frozen lane) and `make handoff-1.1 RUN=<name>` release 1.1's in `build/handoff/` | under 9 min for release 1.4 beside a sign-off run (run 67's databases); 3 min 55 s for release 1.3 (run 55's databases); 3 min 57 s for release 1.2 (run 43); 3 min 48 s for release 1.1 (run 31) |
| `make eco-layout`, `make signoff-eco`, `make eco-checks`, `make eco-unit-test` | release 1.2 alone: the ECO stage on the top's final database, its sign-off, the own checks on the ECO'd top, the patched ring bridge unit bench | ECO stage 31 min (run 38), slew round 17 min (run 41); its sign-off 38 min beside the own checks (run 41) |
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
