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
routed top of run 20, drawn by `scripts/layout_picture.py` from their GDS,
M1 to M7.

## Status

The design is not signed off as a whole. The RTL is frozen, and the outline
with it: 399.168 x 138.24 um, a die area of 55,181 um2 (2.89:1), derived
from the synthesized and placed areas in section 8 of the specification
(8.2 and 8.6). A later RTL change needs a written reason from a report, a
review or a failing test. Coverage runs in CI from the freeze on.

Lane partition `epm_lane`: signed off. Rebuilt by `make lane` at 0f7b1a7,
its full sign-off run gave SIGNOFF PASS with 27 checks passed (run 22 in
`runs/`), with the same figures as run 11 and the record check passing.

Top `batting_epm`: run 19 (commit d27cce2) was a full sign-off run of the
routed top in both modes. It passed 25 checks, among them equiv, rtl,
routing, lvs, drc and ir, and failed electrical, slack, clocks, levels and
record (`runs/top_signoff_second.rst`). The fixes that followed (a buffer of
the top's own at each port before a lane pin, a second ECO round, leaf
buffers for registers on inner tree nets) were built in run 20 (0f7b1a7)
and signed off in run 21 (`runs/top_signoff_third.rst`): SIGNOFF FAIL with
21 checks passed, slack among them (setup +16.3 ps, hold +3.2 ps), and
drc, lvs, routing, levels and the port buffers. The output port buffers
left a loop through each lane scan output in the written netlist, which
fails structure, equiv and rtl and stops the netlist simulations (gatesim,
power, ir). Commit b68e412 fixes that code and has not been built through
routing. Clock-pin slew (69.5 ps against 60 at TT on five pins) and three
slew pins remain open. The top is therefore not signed off.

The project's own flat timing, capture spread, clock, scan shift and M7
scripts (`make checks`) ran on runs 20 and 22: flat timing passes in both
modes (setup +16.3 ps at SS, hold +4.4 ps at FF in func and +2.4 ps in
shift), and the capture spread is 4.4 ps at SS and 4.6 ps at FF against 40
(`runs/capture_spread.rpt`). Flat CCLK misses its tree limits (skew 128 ps
against 80, insertion 392 ps against 350 at SS), the band utilization is
50.4% against 52%. The M7 reservation holds on the routed top and its
abstract, and the lane's chains shift intact; the top's scan shift had not
finished when the records were written. Results are in
`runs/top_signoff_third.rst`.
Open items are listed in `signoff/pending` with their figures, and `runs/`
keeps the run records.

The table below gives the specification's targets against measured results.
Each figure names the commit and the run that gave it.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Lane clock, setup at SS with 5% OCV | slack >= 0 at 903.3 ps | lane +34.0 ps; top +16.3 ps (worst of all its clocks, lanes by their views); flat +16.3 ps | 0f7b1a7: lane run 22, top run 21, flat `make checks` on run 20 | lane met; top met |
| Lane clock, hold at SS and FF | slack >= 0 | lane +2.2 ps; top +3.2 ps, worst of both modes and three corners | 0f7b1a7: runs 22 and 21 | lane met; top met |
| Core clock, setup at SS | slack >= 0 at 1.0 ns | inside the top's worst +16.3 ps (all clocks); inside the lane +34.0 ps | 0f7b1a7: runs 21 and 22 | met |
| Throughput | >= 2.665 symbols a lane cycle | 2.6667 | 0f7b1a7, bench under runs 21 and 22 | met |
| Lane size | about 26,000 cells | 25,540 synthesized (DETECTORS = 4) | 0f7b1a7, run 22; choice in `runs/detectors.rst` | met |
| Top size | about 15,000 own cells | 17,146 synthesized | d27cce2, run 19 (`size` passes within the 1.5x bar) | met |
| Lane clock tree | skew <= 100 ps, insertion <= 595 ps | 24.9 ps, 202 ps (lane alone) | 0f7b1a7, run 22 `clocks` | met (flat below) |
| Top clock trees | CCLK skew <= 80 ps, insertion <= 350 ps; RCLK <= 100 ps, <= 595 ps; clock-pin slew <= 60 ps at TT | flat: CCLK 128 ps skew, 392 ps insertion at SS (90 and 254 ps at FF); RCLK 73 ps, 373 ps at SS; clock-pin slew 69.5 ps at TT on 5 pins | 0f7b1a7, `make checks` on runs 20 and 22; run 21 | RCLK met; CCLK and slew open |
| Lane clock trees, flat | skew <= 100 ps, insertion <= 595 ps | 25 ps, 233 ps at SS, each lane | 0f7b1a7, `make checks` on runs 20 and 22 | met |
| Capture spread | <= 40 ps at SS and FF | worst lane 4.4 ps SS, 4.6 ps FF (flat, routed and extracted, both levels) | 0f7b1a7, `make checks` on runs 20 and 22 | met |
| SLVT share | <= 32% of cells | 0.6% lane, 0.9% top | 0f7b1a7, runs 22 and 20, `make checks` | met |
| Starting utilization | 58% lane, 52% top band | 58.1% lane, 50.4% top band | 0f7b1a7, `make checks` on the scan stages | lane met; top open |
| Static IR drop | 0.5% lane, 2.5% top (3% in all) | lane 0.30%; top 2.21% VDD, 1.91% VSS (estimates) | 0f7b1a7, run 22; d27cce2, run 19 | met (run 21 could not run it) |
| DRC, LVS | no error beyond a stock block's | lane pass; top pass | 0f7b1a7, run 22; d27cce2, run 19 ; top again in run 21 | met |
| Mutants | 85% of 30, 70% of 20 control | top 29 of 30, 19 of 20; lane 26 of 30, 16 of 20 | d27cce2, run 19; 0f7b1a7, run 22 | met |
| Coverage | 90% lines and branches | top 100% and 99.6%; lane 100% and 99.4% | d27cce2, run 19; 0f7b1a7, run 22 | met |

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
| `make checks` | the project's own measurements (flat timing, capture spread, clock trees, SLVT, utilization, channels, M7 reservation, scan shift) |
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
