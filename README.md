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

The picture shows the routed lane partition as signed off in run 11, drawn by
`scripts/layout_picture.py` from its GDS, M1 to M7.

## Status

The design is not signed off as a whole. The lane partition `epm_lane` is:
its full sign-off run gave SIGNOFF PASS (run 11 in `runs/`). That run read a
layout made by the committed flow scripts, with the final ECO stage applied
to the routed database of commit c4d638c in a folder of its own
(`signoff run signoff/epm_lane.toml -D layout=...`). A clean `make lane`
at f429259 then rebuilt it from placement to the same ECO figures (+34.0 ps setup,
+4.2 ps hold at FF in the flow's report); sign-off has not been rerun on that
rebuild. The top is routed to GDS with its LEF and Liberty views (run 15 at
5220c3d: router DRC 0, WNS +12.2 ps SS, hold +5.3 ps FF in the flow's ECO
report), with a designed CCLK trunk and a routing strip under the SRAMs
(`runs/top_route.rst`). Its first full sign-off run (run 16) completed with SIGNOFF FAIL on ten checks, listed in `runs/top_signoff_first.rst`. The project's flat
timing, capture spread and clock scripts have not run on it yet. The RTL is frozen, and the outline with it:
399.168 x 138.24 um, a die area of 55,181 um2 (2.89:1), derived from the
synthesized and placed areas in section 8 of the specification (8.2 and
8.6). A later RTL change needs a written reason from a report, a review or a
failing test. Coverage runs in CI from the freeze on.
Open items are listed in `signoff/pending` with their figures, and `runs/`
keeps the run records.

The table below gives the specification's targets against measured results.
Each figure names the commit and the run that gave it.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Lane clock, setup at SS with 5% OCV | slack >= 0 at 903.3 ps | +34.0 ps (lane) | fcffa0e, lane sign-off run 11 | lane met; top open |
| Lane clock, hold at SS and FF | slack >= 0 | +2.2 ps, worst of both modes (lane) | fcffa0e, run 11 | lane met; top open |
| Core clock, setup at SS | slack >= 0 at 1.0 ns | met inside the lane (worst of both clocks +34.0 ps); top placed at -1.0 ps, not routed | fcffa0e, run 11; c4d638c, top `6_place` | top open |
| Throughput | >= 2.665 symbols a lane cycle | 2.6667 | 4cb6b82, bench run `workload` under `signoff --only bench` | met |
| Lane size | about 26,000 cells | 25,540 synthesized (DETECTORS = 4) | fcffa0e, run 11; choice in `runs/detectors.rst` | met |
| Top size | about 15,000 own cells | 16,473 synthesized | e4657a2, `make build/batting_epm/1_synth.v` | met (within the 1.5x bar) |
| Lane clock tree | skew <= 100 ps, insertion <= 595 ps | 24.9 ps, 202 ps (lane alone) | 6e19253, sign-off `clocks`; passes again in run 11 | lane met; flat open |
| Top clock trees | CCLK skew <= 80 ps, RCLK <= 100 ps | CCLK column means within 3.2 ps (trunk, tree stage, placement wires); flat routed skew not measured | 5220c3d, `7_1_cts` log | open |
| Capture spread | <= 40 ps at SS and FF | 6.0 ps SS, 5.9 ps FF (lane alone, tree stage, placement wires) | c4d638c, `7_1_cts` report | flat routed figure open |
| SLVT share | <= 32% of cells | 0.4% lane | c4d638c, `make check-slvt` | lane met; top open |
| Starting utilization | 58% lane, 52% top band | 58.1% lane, 50.1% top band | b3b8ae4 (lane), 4ee261e (top), `make check-utilization` | lane met; top open |
| Static IR drop | 0.5% lane, 2.5% top (3% in all) | 0.30% VDD, 0.22% VSS (lane, estimate) | c4d638c, sign-off `ir`; passes again in run 11 | lane met; top open |
| DRC, LVS | no error beyond a stock block's | lane pass | fcffa0e, run 11 | lane met; top open |
| Mutants | 85% of 30, 70% of 20 control | top 29 of 30, 19 of 20; lane 26 of 30, 16 of 20 | 6e19253, `make ci` on a clean clone; lane again in run 11 | met |
| Coverage | 90% lines and branches | pass (top and lane) | 58fcfc1, `signoff --only coverage` on the top; fcffa0e, run 11 | met |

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
