# bateleur-harq

`harq_combiner` is the reverse-link H-ARQ subpacket combiner of a base-station
modem. It descrambles soft values from the demodulator with each user's long
code, de-interleaves them into per-packet 8-bit accumulators held in eight
two-port SRAM banks, and streams combined packets to the turbo decoder. It is
implemented flat in IHP SG13G2 at 8.70 ns (115 MHz) with nine
`RM_IHPSG13_2P_512x32_c2_bm_bist` macros and four accumulate lanes, as a
speed grade at 8.138 ns (122.88 MHz) in the same outline and pins, and as
that grade laid out again with clusters of spare cells for metal-only
changes, signed off at both clocks, with a first metal-only change made
in those spares, and as the 115 MHz part laid out again at 8.70 ns with its
power recovered.

![layout](runs/layout.png)

**Status: releases 1.0 to 1.4 are signed off again in run 28** (layouts and sign-off inputs of commit a5a509d, in the project's build folder), with `scan_en` now timed in scan shift and the `clk_cfg`/`clk_core` edge alignment checked on every layout. Timing `scan_en` found two of its tree's buffers over their load in releases 1.0 and 1.3, so the flow gained a scan enable stage after the ECO stage: it resized two buffers in release 1.0 (and so in release 1.1, rebuilt on it) and two in release 1.3 (and so in release 1.4, rebuilt on it), and left release 1.2's layout byte for byte as it was. The alignment check shows that releases 1.2 to 1.4 tolerate less than the 0.12 ns that the integration notes gave every release: 0.09 ns for release 1.2, 0.03 ns for release 1.3 and 1.4 at 8.138 ns and 0.04 ns at 8.70 ns. These are listed as misses below, and the integration notes now give each release its own figure. **Release 1.5 gives SIGNOFF PASS with `--record` in run 30** (commit fa4f6da's flow, in a new, empty project build folder): its ECO stage now mends a net whose driver misses at the driver alone, so no drive buffer drives a buffer for each of its loads, and the fanout check in scan shift passes at every corner. It meets its power goal (run 26's development figures, see below), its alignment tolerance is 0.135 ns (run 29), and its release run from a clean checkout (`make release`, with `--release`) is open.

| release | what it is | commit | run | verdict |
|---|---|---|---|---|
| 1.0 | the design as specified up to release 1.0, with sums clamped to -128 to +127 | 06e0e7c; layout with the scan enable stage a5a509d | 13, again in 15, 16, 20, 22 and 24; 28 with the scan enable stage | SIGNOFF PASS again in run 28, also with `--release` |
| 1.1 | release 1.0's layout with a functional ECO: sums clamped to the symmetric range -127 to +127 | c672179; on release 1.0's layout of a5a509d | 16, again in 20, 22 and 24; 28 | SIGNOFF PASS again in run 28, also with `--release` |
| 1.2 | the 122.88 MHz grade (`harq_combiner_122m88`): release 1.1's function laid out anew at 8.138 ns, in release 1.0's outline and with its pins | 428e35d (layout unchanged in a5a509d) | 20, again in 22, 24 and 28 | SIGNOFF PASS again in run 28, also with `--release` |
| 1.3 | release 1.2's netlist laid out again with 32 clusters of spare cells (`harq_combiner_spares` at 8.138 ns, `harq_combiner_spares_115m` at 8.70 ns, one database) | 467539b, sign-off recipe of 500788e; layout with the scan enable stage a5a509d | 22, again in 24; 28 with the scan enable stage | SIGNOFF PASS in both configurations again in run 28, also with `--release` |
| 1.4 | `ERROR` bit 6 `dec_held` made in nine of release 1.3's spare cells on its routed database, with Metal1 to Metal3, Via1 and Via2 changed alone (`harq_combiner_dec_held` at 8.138 ns, `harq_combiner_dec_held_115m` at 8.70 ns, one database) | 4b40700; on release 1.3's layout of a5a509d | 24; 28 | SIGNOFF PASS in both configurations again in run 28, also with `--release` |
| 1.5 | release 1.4's function with power changes in its RTL, synthesized and laid out anew at 8.70 ns in release 1.0's outline and pins with spare clusters (`harq_combiner_lp`) | 5d90327; with the scan enable stage 3986199; ECO mended at the driver fa4f6da | 26 (development); 29 with the scan enable stage; 30 | SIGNOFF PASS with `--record` in run 30; the release run is open (below) |


Run 28 (`runs/28_scan_enable_alignment.rst`) signed off every configuration
of releases 1.0 to 1.4 again, in the project's build folder, after the shift
constraints began to time `scan_en` from its pin to every `SCE` pin, and ran
the project's checks with the new alignment check on each database. The
sections below keep the figures of the runs they name, which the scan
enable stage changed only where stated here; run 28's are:

| release | configuration | `--record` | `--release` | setup, func, slow | hold, func | setup, shift, slow | hold, shift | power (mW) | timed endpoints |
|---|---|---|---|---|---|---|---|---|---|
| 1.0 | `harq_combiner` | PASS | PASS | +0.172 | +0.043 | +3.858 | +0.024 | 71.6 | 34795 |
| 1.1 | `harq_combiner_saturation` | PASS | PASS | +0.172 | +0.043 | +3.858 | +0.024 | 71.6 | 34795 |
| 1.2 | `harq_combiner_122m88` | PASS | PASS | +0.245 | +0.045 | +3.247 | +0.020 | 77.1 | 34780 |
| 1.3 | `harq_combiner_spares` | PASS | PASS | +0.178 | +0.035 | +3.897 | +0.011 | 77.8 | 34968 |
| 1.3 | `harq_combiner_spares_115m` | PASS | PASS | +0.373 | +0.035 | +4.459 | +0.011 | 73.6 | 34968 |
| 1.4 | `harq_combiner_dec_held` | PASS | PASS | +0.177 | +0.035 | +3.897 | +0.011 | 77.8 | 34972 |
| 1.4 | `harq_combiner_dec_held_115m` | PASS | PASS | +0.368 | +0.035 | +4.459 | +0.011 | 73.6 | 34972 |

Hold is the worse of the slow and fast corners. Timed endpoints rose by
about 5,450 in every configuration, the `SCE` pins that `scan_en` now
reaches. The project's checks passed on every database (`make checks`, `eco-checks`, `grade-checks`, `spares-checks`, `spares-checks-115m`, `dec-held-checks` with the changed-mask list, and `dec-held-checks-115m`), each with
its own alignment tolerance:

| release | `clk_cfg` early by at most | late by at most | tolerance stated to the chip |
|---|---|---|---|
| 1.0, 1.1 | 0.124 ns | 0.122 ns | 0.12 ns |
| 1.2 | 0.090 ns | 0.150 ns | 0.09 ns (miss against 0.12) |
| 1.3, 1.4 at 8.138 ns | 0.040 ns | 0.033 ns | 0.03 ns (miss against 0.12) |
| 1.3, 1.4 at 8.70 ns | 0.040 ns | 0.203 ns | 0.04 ns (miss against 0.12) |

Run 13 in `runs/` built release 1.0's layout with `make signoff` from a
clean checkout with eight threads: SIGNOFF PASS, every project check
passes, and its row is in `runs/signoff.csv`. The sign-off command with the
release bars (`--release`) gives SIGNOFF PASS as well, and `make views`
built the hand-off views from the same database. The RTL is frozen and
locked at release 1.0 (see below).

Release 1.1 is an ECO on release 1.0's routed database (`make eco-final`,
`flow/eco_saturation.tcl`): 48 cells added at the lanes' merged-word
registers, no release 1.0 cell moved or removed, the clock tree, pins and
outline unchanged, and no net routed again beyond the 176 of the logic
difference. Its RTL and test changes are patches in `eco/saturation/`
that make applies to a copy. Run 16 rebuilt both releases with `make
release` in a clean checkout of commit c672179 (`runs/16_release_1_1.rst`):
both sign-off runs with `--record`, `make checks`, `make eco-checks`,
`make views`, `make eco-views` and `signoff run --release` on both
configurations. Both releases gave SIGNOFF PASS, with the release bars
too, and every project check passes on both databases. In run 15 (commit
9b50821) release 1.1 had been open on one ECO goal, a neighbour net that
the router moved; the ECO stage now gives such a net its release 1.0
wiring back and routes the ECO nets beside it again with every other net
held fixed.

Release 1.2 is a new layout, from synthesis onwards, of release 1.1's
function (the patched copy of `eco/saturation/`, its bench and model
unchanged) at the grade's periods: `clk_core` 8.138 ns, `clk_cfg` 16.276
ns, `clk_dmd` and scan shift unchanged, every port budget the same share of
its clock as in release 1.0 (`sdc/func_122m88.sdc`, `sdc/shift_122m88.sdc`).
`flow/grade_122m88.mk` runs the release's stage scripts in
`build/harq_combiner_122m88` with the grade's constraints, skew schedule
(`flow/skew_schedule_122m88.csv`) and settings (`flow/grade_122m88.tcl`).
The floorplan, macros and power grid are built by the release's queries,
and every signal pin is taken from release 1.0's placed database, so the
chip can place either grade in the same slot; the grade's sign-off
configuration freezes ports, pins, pin order and outline against release
1.0's final database. The lever of the east interface is a lower insertion
of the whole `clk_core` tree (larger buffers above the leaves), not the east
group's offset (design review G1). Run 17 timed release 1.1's layout at the
grade's periods first (`runs/17_grade_start.rst`), run 18 made the grade's
layout (`runs/18_grade_layout.rst`), and run 20 rebuilt all three
releases with `make release` in a clean checkout of commit 428e35d
(`runs/20_release_1_2.rst`, `make -j2 release THREADS=8`, 95 minutes): the
three sign-off runs with `--record` and with `--release` gave SIGNOFF PASS,
`make checks`, `make eco-checks` and `make grade-checks` passed, the
hand-off views of the three releases were built, and the final DEF of
releases 1.0 and 1.1 came out byte-identical to run 16's. Run 22 rebuilt
the three with release 1.3's scripts and gave the same verdicts and final
DEF byte-identical to run 20's.

![layout of release 1.2](runs/layout_122m88.png)

Release 1.3 is release 1.2's synthesized netlist (copied, not synthesized
again) placed and routed again in the same floorplan, with the grade's
constraints and skew schedule, after 32 clusters of 20 spare cells have been
fixed in the core (`flow/spares.mk`, `flow/spares.tcl`,
`flow/spare_clusters.tcl`). A cluster holds two scan flops, two each of
`nand2`, `nor2`, `inv` and `antennanp`, one each of `a21oi`, `o21ai`,
`mux2`, `xor2`, `buf_4` and `dlygate4sd3`, and two tie cells of each kind;
the gates' inputs are tied in the cluster and their outputs open, and the
flops are sinks of the clock tree and stitched into the scan chains. The
clusters stand on a grid of about 250 um, so that every logic cell outside
the pin channels has a complete cluster within 250 um; the project's spare
check (`make spares-check`) measures that and every tie, output, clock and
chain. One database is signed off with the grade's limits at 8.138 ns
(`signoff/harq_combiner_spares.toml`) and with release 1.0's limits and
release 1.1's constraints and bench at 8.70 ns
(`signoff/harq_combiner_spares_115m.toml`); both freeze ports, pins, pin
order and outline against release 1.0's final database. Run 21 made the
development layout (`runs/21_spares_layout.rst`) and run 22 rebuilt all
four releases with `make release` (`runs/22_release_1_3.rst`). The first
metal-only change, release 1.4's `ERROR` bit 6 `dec_held`, was sized by a
patch and a count in `eco/dec_held/` (one flop and five gates) before the
clusters were fixed.

![layout of release 1.3, the spare cells in red](runs/layout_spares.png)

Release 1.4 adds `ERROR` bit 6 `dec_held`, a status bit set two `clk_core`
edges after the decoder holds a word (`dec_valid` high, `dec_ready` low),
cleared by writing 1 and not counted by `ERROR_COUNT`; software that tests
`ERROR` for a fault must mask it. Its RTL, bench and model patches in
`eco/dec_held/` are applied after release 1.1's to a copy. The change is
made on release 1.3's final database (`flow/dec_held.mk`,
`flow/eco_dec_held.tcl`) from a map written from release 1.3's netlist
(`eco/dec_held/map.csv`): nine spare cells in clusters 23, 28 and 29, 24
changed nets, and 5 neighbours that covered mapped pins routed again on
purpose (`eco/dec_held/reroute.csv`). The map was timed on a copy of the
database before any routing (`make dec-held-map`), and the stage routes
only the changed nets on Metal2 and Metal3 with every other net held, so
that no cell is added, moved, removed or resized and only Metal1, Via1,
Metal2, Via2 and Metal3 differ from release 1.3's GDS (the changed-mask
list, `make dec-held-masks`). One database is signed off at both clocks,
each configuration with a frozen table against release 1.3's final
database (base layers, clock tree, ports, pins, pin order, outline and
every layer above Metal3) and goals of 0 cells added, removed, moved and
resized and at most 29 nets rerouted. Run 23 developed the change
(`runs/23_dec_held_eco.rst`) and run 24 rebuilt all five releases with
`make release` (`runs/24_release_1_4.rst`).

![release 1.4's changed wiring (green) over clusters 28 and 29](runs/layout_dec_held.png)

Release 1.5 is the 115 MHz part for its next full-mask revision: release
1.4's function, ports and timing at the pins, cycle for cycle, with power
changes that a breakdown of release 1.4 at 8.70 ns justified
(`runs/25_power_breakdown.rst`). Its RTL patch (`eco/low_power/rtl.patch`,
applied after release 1.4's) drives the macros' `REN` and `WEN` low while a
port is disabled, lets a clear skip the macro writes of words that no
combine touched since the last clear (a record of eight bits and eight
reaches in groups of eight words), and puts 27 groups of rarely loaded
registers and the lanes' pipeline behind clock gates. `flow/low_power.mk`
synthesizes it at 8.70 ns with release 1.0's settings and lays it out in
release 1.0's floorplan with its pins and release 1.3's spare grid (two
clusters give a flop to `clk_dmd`), with a lighter tree (`sg13g2_buf_4`
leaves, repeaters every 600 um), large clock gates cloned beside their
sinks, gated subtrees balanced, downsizing after routing held to a
0.087 ns setup floor, and the ECO stage's electrical misses mended at the
driver. The locked bench passes unchanged and every port
matches release 1.4's on every bench run (`make lp-trace`). Run 26 made the
development layout (`runs/26_lp_layout.rst`).

![layout of release 1.5](runs/layout_lp.png)

## Targets and results

Figures are from run 13 (sign-off and `make checks` on the layout that
commit 06e0e7c builds), with extracted parasitics, 5% OCV and the
specification's uncertainties. Run 11 built the same layout before it; the
flow's stages gave identical databases in both runs. The `dec_ready` input
reaches its registers with +0.327 ns of setup slack at the slow corner
through three delay cells (1.99 ns) that its hold at the fast corner needs
(flow's extraction, run 11).

| target | specification | measured |
|---|---|---|
| setup, slow corner (1.08 V, 125 C), clk_core at 8.70 ns | slack >= 0 | +0.172 ns (func); shift +3.856 ns |
| hold, all corners and both modes | slack >= 0 | +0.024 ns (shift, fast corner); func +0.043 ns fast, +0.131 ns slow |
| skew among flops outside the schedule | <= 0.6 ns (design limit 0.45 ns) | 0.316 ns slow, 0.169 ns fast |
| insertion delay, offsets included | <= 2.7 ns | 1.999 ns slow, 0.875 ns fast |
| clk_core mean insertion (plan) | 2.2 ns at slow | 1.798 ns |
| scheduled offsets against the schedule | within 150 ps (design limit 100 ps) | worst 78 ps |
| hold buffers | < 8% of cell area | 0.98% (370 cells, 6,042 of 616,032 um2) |
| starting utilization | 52% | 51.99% of the fixed core |
| outline | 3,496,000 to 3,532,100 um2, aspect 1.45 to 1.55 | die 2,295.84 x 1,538.46 um, 3,532,058 um2, aspect 1.492 |
| signal layers | Metal1 to Metal5 | nothing above Metal5 |
| TopMetal2 | left to the chip | 0 shapes |
| static IR drop | <= 3% per rail | 0.080% (estimate: fed over every TopMetal1 strap, no bump plan) |
| slew, capacitance, fanout | Liberty limits | no pin over; worst macro input slew 0.522 ns of 0.595, worst macro output load 13.4 fF of 64 |
| DRC, LVS | clean | 0 markers, LVS clean |
| lane rate (bench workload) | >= 0.99 value per lane per cycle | 1.000 |
| hand-off (bench workload) | <= 191,000 cycles | 1,971 cycles |
| cells | planned 31,000 | 24,914 logic cells (28,600 synthesized) at LANES = 4 |
| power, workload at typical | | 71.6 mW (macros 34.1 mW, clock 13.0 mW) |

### Release 1.1

Figures are from run 16 (`make release` in a clean checkout of commit
c672179), sign-off and `make eco-checks` on the ECO's database, with
the same parasitics, OCV and uncertainties. The ECO changes nothing that the
clock figures depend on, and they equal release 1.0's.

| target | specification or goal | release 1.0 | release 1.1 |
|---|---|---|---|
| setup, slow corner | slack >= 0 | +0.172 ns | +0.172 ns |
| hold, all corners and both modes | slack >= 0 | +0.024 ns | +0.024 ns |
| forwarding loop (merged word to merged word), setup slow / hold fast | slack >= 0 | +3.386 / +0.361 ns | +2.536 / +0.376 ns |
| skew, insertion, offsets | 0.6 ns, 2.7 ns, 150 ps | 0.316 ns, 1.999 ns, 78 ps | 0.316 ns, 1.999 ns, 78 ps |
| hold buffers | < 8% of cell area | 0.98% | 0.98% (6,042 of 616,613 um2) |
| cells added, removed, moved | 48, 0, 0 (logic difference) | | 48, 0, 0 |
| nets rerouted | 176 (logic difference) | | 176 |
| equivalence with the patched RTL's synthesis, RTL check | proved | | pass, pass |
| bench (12 runs), coverage, mutants | all pass, 90%, 85% / 70% | | 12 of 12, 100% lines and 99.2% branches, 29 of 30 and 19 of 20 |
| DRC, LVS, antennas | clean | clean | clean |
| power, workload at typical | | 71.6 mW | 71.6 mW |

### Release 1.2

Figures are from run 20 (`make release` in a clean checkout of commit
428e35d), sign-off and `make grade-checks` on the grade's database, with
extracted parasitics, 5% OCV and the grade's uncertainties (3% of each
period); the clock figures are the project's checks'. The run rebuilt
the layout of run 18b.

| target | specification or plan | release 1.0 at 8.70 ns | release 1.2 at 8.138 ns |
|---|---|---|---|
| setup, slow corner | slack >= 0 | +0.172 ns | +0.245 ns (func); shift +3.247 ns |
| hold, all corners and both modes | slack >= 0 | +0.024 ns | +0.020 ns (shift, fast, `dec_tag[0]`); func +0.045 ns fast, +0.092 ns slow |
| `dec_*` output setup, func, slow (pin-referenced) | slack >= 0 | +0.172 ns | +0.245 ns (-0.008 ns on release 1.1's layout at 8.138 ns) |
| `dec_ready` setup, func, slow / hold, func, fast | slack >= 0 | +0.327 / +0.265 ns | +0.255 / +0.204 ns |
| `dec_*` output hold, shift, fast (from the mean) | slack >= 0 | +0.024 ns | +0.020 ns |
| skew among flops outside the schedule | <= 0.6 ns (design limit 0.45 ns) | 0.316 ns | 0.416 ns |
| insertion delay, offsets included | <= 2.7 ns | 1.999 ns | 1.718 ns slow, 0.819 ns fast |
| `clk_core` mean insertion | plan: about 0.30 ns below release 1.0 | 1.798 ns | 1.521 ns (0.277 ns below) |
| scheduled offsets against the schedule | within 150 ps (design limit 100 ps) | 78 ps | 94 ps (east outputs, slow) |
| hold buffers | < 8% of cell area | 0.98% | 0.98% (382 cells, 6,229 of 636,753 um2) |
| cell area growth at synthesis | about 3.9% allowed (G2) | | 0%: the same netlist as release 1.1's synthesis |
| starting utilization | 52% +- 0.5 points | 51.99% | 52.02% |
| outline, pins, pin order | release 1.0's | | frozen check passes; the LEF's 276 pins equal release 1.0's |
| static IR drop | <= 3% per rail | 0.080% | 0.130% (estimate, fed as release 1.0's) |
| DRC, LVS | clean | clean | 0 markers, LVS clean |
| lane rate, hand-off (bench workload at 8.138 ns) | >= 0.99; <= 191,000 cycles | 1.000; 1,971 | 1.000; 1,933 cycles |
| power, workload at typical | plan: about 76 mW | 71.6 mW | 77.1 mW (macros 35.7 mW, clock 15.4 mW) |

### Release 1.3

Figures are from run 22 (`make release` in a clean checkout of commit
467539b, sign-off recipe of 500788e): sign-off of both configurations on release 1.3's database,
`make spares-checks` (the grade's constraints) and `make spares-checks-115m`
(the clock checks with release 1.0's constraints), with extracted parasitics
and 5% OCV. The clock figures are the project's checks', and hold, power and
the clock checks do not depend on the period.

| target | specification or plan | release 1.2 at 8.138 ns | release 1.3 at 8.138 ns | release 1.3 at 8.70 ns |
|---|---|---|---|---|
| setup, slow corner | slack >= 0 | +0.245 ns | +0.178 ns (func); shift +4.869 ns | +0.374 ns (func); shift +5.431 ns |
| hold, all corners and both modes | slack >= 0 | +0.020 ns | +0.011 ns (shift, fast, `dec_data[23]` output); func +0.037 ns fast, +0.065 ns slow | the same |
| `dec_*` output setup, func, slow | slack >= 0 | +0.245 ns | +0.439 ns | +0.618 ns |
| `dec_ready` setup, func, slow / hold, func, fast | slack >= 0 | +0.255 / +0.204 ns | +0.194 / +0.183 ns | +0.374 / +0.183 ns |
| skew among flops outside the schedule | <= 0.6 ns (design limit 0.45 ns) | 0.416 ns | 0.349 ns | the same |
| insertion delay, offsets included | <= 2.7 ns | 1.718 ns | 1.652 ns slow, 0.801 ns fast | the same |
| `clk_core` mean insertion | plan: 1.50 ns (grade), 2.2 ns (release 1.0) | 1.521 ns | 1.456 ns | the same |
| scheduled offsets against the schedule | within 150 ps (design limit 100 ps) | 94 ps | 54 ps | the same |
| hold buffers | < 8% of cell area | 0.98% | 0.95% (377 cells, 6,156 of 646,220 um2) | the same |
| starting utilization, spares counted | 52% +- 0.5 points | 52.02% | 52.31% (10,045 um2 of spares) | the same |
| spare clusters | about 26, within 250 um of every logic cell outside the pin channels | | 32 complete clusters, farthest cell 248 um (495 um inside the channels) | the same |
| spare flops | clocked, stitched into their chains | | 64 (61 on `clk_core`, 3 on `clk_cfg`), every one in its clock's chain; scan shift of 5,314 flops | the same |
| outline, pins, pin order | release 1.0's | frozen check passes | frozen check passes; the LEF's 276 pins equal release 1.2's | the same |
| static IR drop | <= 3% per rail | 0.130% | 0.095% (VSS; estimate, fed as release 1.0's) | 0.089% |
| DRC, LVS, antennas | clean | clean | 0 markers, LVS clean, 0 | the same |
| bench, coverage, mutants | all pass, 90%, 85% / 70% | 12 of 12; 100%, 99.2%; 29/30, 19/20 | the same, at 8.138 ns | 12 of 12 at 8.70 ns; the same |
| power, workload at typical | | 77.1 mW | 77.8 mW | 73.6 mW |

### Release 1.4

Figures are from run 24 (`make release` in a clean checkout of commit
4b40700): sign-off of both configurations on release 1.4's database,
`make dec-held-checks` and `make dec-held-checks-115m`, with extracted
parasitics and 5% OCV. The new paths are timed by `make dec-held-paths`
with the flow's extraction.

| target | specification or plan | release 1.3 at 8.138 ns | release 1.4 at 8.138 ns | release 1.4 at 8.70 ns |
|---|---|---|---|---|
| setup, slow corner | slack >= 0 | +0.178 ns | +0.177 ns (func, the same long-code clock-gate enable) | +0.368 ns |
| hold, all corners and both modes | slack >= 0 | +0.011 ns | +0.011 ns (shift, fast, `dec_data[23]` output); func +0.037 ns fast | the same |
| `dec_*` output setup, func, slow | slack >= 0 | +0.439 ns | +0.438 ns | |
| `dec_ready` setup, func, slow | slack >= 0 | +0.194 ns | +0.188 ns | |
| new paths, setup slow / hold fast | 0.1 ns / hold margin on every endpoint the map cuts or loads | | set net +5.385 / +0.517, write clear +1.949 / +0.474, read term into `ctrl_rdata[6]` +2.409 / +0.313, reset recovery +5.847 / removal +0.570 ns | |
| cells added, removed, moved, resized | 0 | | 0, 0, 0, 0 | the same |
| nets rerouted | the map's 24 and its 5 listed neighbours | | 29 | the same |
| masks changed against release 1.3 | Metal1 to Metal3, Via1, Via2 | | Metal1, Via1, Metal2, Via2, Metal3; every base layer and every layer above Metal3 the same | the same |
| spare cells | a second change of the same size near the register unit | 640 unused | 9 used; clusters 20, 28, 29 and 30 keep every kind the change uses at least twice over | the same |
| skew, insertion, offsets, hold buffers | as release 1.3 | 0.349 ns, 1.652 ns, 54 ps, 0.95% | the same (the tree is frozen) | the same |
| static IR drop | <= 3% per rail | 0.095% | 0.095% (VSS; estimate, fed as release 1.0's) | 0.089% |
| DRC, LVS, antennas | clean | clean | 0 markers, LVS clean, 0 | the same |
| bench, coverage, mutants | all pass, 90%, 85% / 70% | 12 of 12; 100%, 99.2%; 29/30, 19/20 | 12 of 12 with bit 6 checked, the same coverage and mutants | 12 of 12 at 8.70 ns |
| power, workload at typical | | 77.8 mW | 77.8 mW | 73.6 mW |

### Release 1.5

Figures are from run 26, the development layout of commit 5d90327:
the sign-off command on a copy of its final database (`build/lp_try3`,
every check passing but the record) and `make lp-checks` on it, with
extracted parasitics and 5% OCV. The clock figures are the project's
checks'. The release run from a clean checkout is open (see below).
Run 29 (`runs/29_release_1_5_scan_enable.rst`) laid the release out again
with the scan enable stage, which resized one `scan_en` buffer. Its
figures equal the table's but for the shift setup floor (+3.320 ns) and the
cell area (629,479 um2). Run 30 (`runs/30_release_1_5_mend_at_driver.rst`)
laid it out again with the ECO stage mending electrical misses at the
driver (`flow/low_power_eco.tcl`) and gave SIGNOFF PASS with `--record`:
setup +0.281 ns, hold +0.041 ns, 42.89 mW, cell area 629,272 um2; `make
lp-checks` passed every project check on that layout.

| target | specification or plan | release 1.4 at 8.70 ns | release 1.5 |
|---|---|---|---|
| setup, slow corner | slack >= 0; 0.087 ns floor after downsizing | +0.368 ns | +0.281 ns (func, `dec_valid` output); shift +3.291 ns |
| hold, all corners and both modes | slack >= 0 | +0.011 ns (shift output hold) | +0.041 ns (func and shift, fast, bank 6 write data) |
| skew among flops outside the schedule | <= 0.6 ns (design limit 0.45 ns) | 0.349 ns | 0.286 ns |
| insertion delay, offsets included | <= 2.7 ns | 1.652 ns | 1.924 ns slow, 0.811 ns fast |
| `clk_core` mean insertion, east registers (P1) | at most about 1.9 ns and 1.6 ns at slow | 1.456 ns | 1.763 ns, east 1.440 ns |
| scheduled offsets against the schedule | within 150 ps (design limit 100 ps) | 54 ps | 85 ps (bank 5, slow) |
| hold buffers | < 8% of cell area | 0.95% | 1.08% (415 cells, 6,777 of 629,368 um2) |
| starting utilization, spares counted | 52% +- 0.5 points | 52.31% | 52.25% |
| spare clusters and flops | release 1.3's grid; a `clk_dmd` flop near the FIFO's write side | 32, 64 flops | 32, 64 flops (3 on `clk_cfg`, 2 on `clk_dmd`), each in its clock's chain |
| scan | every chain shifts with every gate open | 10 chains, 5,314 flops | 10 chains, 5,348 flops |
| outline, pins, pin order | release 1.0's | frozen check passes | frozen check passes |
| static IR drop | <= 3% per rail | 0.089% | 0.081% (estimate, fed as release 1.0's) |
| DRC, LVS, antennas | clean | clean | 0 markers, LVS clean, 0 |
| bench, coverage, mutants | all pass, 90%, 85% / 70% | 12 of 12 | 12 of 12, every port as release 1.4's on every run; 100%, 99.2%; 30/30, 18/20 |
| power, workload at typical (`power_mw`) | at most 66.0 mW | 73.6 mW | 42.9 mW by the sign-off command; 60.8 mW with the macros charged by counted edges (`make lp-power-check`) |

Power by group, in mW on the workload at the typical corner (sign-off
command; the macro line also by counted edges, see the note below):

| group | release 1.4 at 8.70 ns (run 24) | release 1.5 (run 26) |
|---|---|---|
| macros | 34.09 | 12.64 by the sign-off; 30.53 by counted edges |
| clock network, gates included | 14.76 | 10.31 |
| sequential | 19.31 | 14.46 |
| combinational | 5.43 | 5.49 |
| leakage | 0.01 | 0.01 |
| total | 73.58 | 42.90; 60.79 with the macros by counted edges |

Each lever's saving, and how it was measured:

| lever | saving | measured by |
|---|---|---|
| clock tree of `sg13g2_buf_4` leaves and repeaters every 600 um | 3.5 mW | workload estimate at the tree, release 1.4's RTL, against release 1.0's tree settings (run 25, an estimate) |
| `REN` and `WEN` low while `MEN` is low | 0.54 mW | workload counts of disabled edges at the Liberty's energies |
| clears skip untouched words | 3.0 mW | workload counts of clear writes at the Liberty's energies (13,120 of 26,624 removed) |
| clock gates on 27 register groups | about 3.0 mW of registers | per-instance power of `u_ctrl`, `u_regs` and `u_readout` registers, release 1.4 against release 1.5 |
| one gate on the lanes' pipeline (idle 38.6% of the cycles) | about 1.75 mW of registers | per-instance power of the lanes' registers |
| gated subtrees of the tree | about 1.0 mW | the clock network's drop less the tree's estimate |
| downsizing after routing | too small to see | 37 logic gates resized |

The register and clock lines of the last four come from one layout each,
so they carry the difference of placement and tree between the two
releases as well.

The sign-off command's power analysis weights each of the macro's
clock-pin conditions by the probabilities of `MEN`, `REN` and `WEN` as if
they were independent. That was exact while `REN` was the inverse of the
write enable (release 1.4 measures 34.09 mW against 34.09 mW by counted
edges), but with `REN` and `WEN` driven from `MEN` an access counts at about
the square of its rate, and the macro line reads 12.64 mW where the counted
edges give 30.53 mW. The goal of 66.0 mW is met by either figure;
`make lp-power-check` computes the second and fails on release 1.4.

The plan estimated 31,000 cells. The first synthesis of the full RTL at
LANES = 4, the largest setting the architecture allows, gave about 25,000
logic cells, so the planned size is corrected to that figure and nothing
was padded.

## Open and closed

Closed: specification, reference model, RTL, testbench (12 runs, all pass,
100% of lines and 99.2% of branches), Murphi models, constraints for both
modes, the flow to GDS with the outline fixed at the frozen netlist's
figures, scan (ten chains, 5,250 flops, shift-simulated), the clock tree
with its skew schedule inside the design limits, every `signoff` check, the
project's checks, the hand-off views and the integration notes (release
1.0). For release 1.1: the RTL, bench and model patches, the ECO stage, its
sign-off configuration with the frozen table and the ECO goals, every
`signoff` check with and without the release bars, the project's checks on
its database, its hand-off views and the design review rows E2 to E4.
For release 1.2: the grade's constraints of both modes, design JSON and
sign-off configuration with the locked limits and a frozen table of release
1.0's pins; the start timing of release 1.1's layout at the grade's periods
by class; synthesis (0% growth), the floorplan, macros, grid and pins as
release 1.0's; the lower clock tree; routing, ECO stage, fill, GDS and
extraction; every `signoff` check with and without the release bars; the
project's checks on its database; its
hand-off views; the design review rows G1 and G2. For release 1.3: the
sizing of the first metal-only change (`eco/dec_held`, one flop and five
gates), the spare clusters (32, 640 cells, fixed before global placement,
gates and ties `dont_touch`, flops on the trees and in the chains), the
spare check with its two failing bad inputs, both sign-off configurations
with the frozen table, the layout through GDS and extraction, every
`signoff` check at both clocks with and without the release bars, the
project's checks, the hand-off views with the spare list, and the design
review rows H1 to H5. For release 1.4: the register map's release 1.4
range and the integration notes on masking bit 6; the bench and model
patches, with the bench's failure on release 1.3's RTL and eleven hand
mutants of the new logic killed; the ECO map written from release 1.3's
netlist with its pin access, timing and spare reserve checked before
routing; the metal-only ECO stage; both sign-off configurations with the
frozen table and the goals; every `signoff` check at both clocks with and
without the release bars; the project's checks with the spare check reading
the map and the reset simulation reading `ERROR` back; the changed-mask list;
the hand-off views with the spare list marked, the map and the mask list;
the new paths' timing; and the design review rows D1 to D5. For release
1.5: the power breakdown of release 1.4 at 8.70 ns and of release 1.1 with
the workload's macro counts and the budget of levers; the start figure of a
new layout (72.6 mW, an estimate); the RTL patch with the port trace against
release 1.4 on every bench run and the macro counts check; the flow with
its tree, gate cloning and balancing, and recovery; every check of the
sign-off command on the development layout but the record; the project's
checks with the insertion limits of P1, the setup floor and the `clk_dmd`
spare flops; the power goal, by the sign-off's figure and by counted macro
edges; and the design review rows P1 to P5.

For run 28: `scan_en` timed in scan shift with its 20 ns budget from its pin
to every `SCE` pin at both corners, the scan enable stage that sizes its
tree on the routed wires, the alignment check (`make clock_alignment`, with
its two failing inputs in `make clock-alignment-bad`) in every release's
checks, and each release's alignment tolerance in the integration notes.

Runs 28 to 30, open and weak:
- Releases 1.2 to 1.4 tolerate less edge misalignment of `clk_cfg` against
  `clk_core` at the pins than the 0.12 ns that the integration notes gave
  every release before run 28: release 1.2 0.090 ns (hold of 4 long-code
  mask registers at the fast corner), release 1.3 and 1.4 0.033 ns at
  8.138 ns (setup of a long-code state clock gate's enable at the slow
  corner, and hold of 24 mask registers under 0.12 ns) and 0.040 ns at
  8.70 ns. The notes now state these figures, and each release's checks hold
  its layout to them. Restoring 0.12 ns needs hold cells on those register
  writes and a faster enable path, an ECO of those layouts that run 28 did
  not make.
- The scan enable stage resized two buffers of release 1.3's layout, so
  release 1.3's base layers differ from run 24's, and release 1.4 is a
  metal-only change of the new release 1.3 layout, not of run 24's.
- The scan enable stage sizes at 90% of each limit on the flow's own
  extraction, which read within 1% of the sign-off's on release 1.0's two
  nets (314.6 against 313.3 fF); no other margin was tried.
- The functional constraints still set input delays on `scan_en` and
  `test_mode`, which their case analysis makes time nothing; they are an
  input of every flow stage, so a change there would lay every release out
  again.
- Release 1.5's ECO stage mends a net whose driver misses its slew or
  capacitance limit at the driver alone and buffers no antenna diode
  (`flow/low_power_eco.tcl`); releases 1.0 to 1.4 keep the stage's older
  way, which buffers each load pin that misses, because release 1.2's
  stage would otherwise skip four such pins and change a signed-off
  layout. The scan enable stage sizes for capacitance and slew alone, not
  for fanout. Release 1.5 tolerates 0.135 ns of `clk_cfg` edge
  misalignment (run 29), so it meets the 0.12 ns stated.
- Run 30 ran in the project's build folder, not in a clean checkout, and
  did not run `make signoff` in one piece: the flows ran as targets of
  their own and the sign-off runs by a script with the recipe's command.
  `harq_combiner`, `harq_combiner_122m88` (whose first run started before
  its frozen reference existed) and `harq_combiner_dec_held` have no
  result from run 30; the other five configurations gave SIGNOFF PASS with
  their rows in `runs/signoff.csv` unchanged or, for release 1.5, new.
- The sign-off command's macro power was tried again on run 29's layout
  with version 1.6d: 12.64 mW as in run 26, so the `tool:` row stays.
- Run 28 ran in the project's build folder, not in a clean checkout, and
  `make release` was not run.

Open and weak (release 1.0, and 1.1 where the same):
- Mutants: 29 of 30 and 19 of 20 are caught. Mutant 13 (port B enable of
  bank 3 held on) survives in sign-off and is proved equivalent to the
  design by `make proofs`. Mutant 104 (the FIFO's read-side hold-off two
  cycles short) survives: at the specified clocks no run can fill the FIFO
  within the hold-off, so no bench run sees it.
- The IR-drop figure assumes feeds on every TopMetal1 strap; the chip's bump
  or pad positions are not known here.
- LANES = 2 elaborates in Yosys (and LANES = 3 is refused), but the bench,
  the flow and sign-off run LANES = 4 only.
- The bench cannot see the port A/port B same-word rule of the macros; an
  RTL assertion covers it.
- The flow's own reports count antenna diodes as fanout and list 21
  drivers over the Liberty fanout limit of 8; sign-off counts them as
  capacitance and finds none over it.
- In a clean checkout outside the project's folder the `lock` check has no
  lock to read and is not applicable; it passes in the project's tree.

Release 1.1, open and weak:
- The ECO's ordinary incremental route still moves one other net
  (`_00095_`, beside the lane 1, byte 0 cells); the restore step puts it
  back. The step allows one round and stops the stage if a net is still
  moved, if its routing session leaves a marker or if an antenna check
  fails; a larger change could need more than one round.
- The forwarding-distance checks of the 1.1 `saturate` run rely on the
  controller combining the held subpackets back to back; the bench does not
  check the distances itself (they were confirmed once in a scratch copy).
- A clamp checked beside a later hit on the same word is weak against a
  wrong clamp at -128, because the next hit clamps the whole word again.
- CI runs the 1.1 function checks and builds the 1.1 bench with
  Verilator; dry runs of `.ci/run` on a clean clone took 21.5 and 20.7
  minutes (commits 9b50821 and 24ae8b7) and 19.1 minutes (commit 25c9900),
  each beside other runs, against an aim of 20. With the grade's checks
  added, one at a time took 26.1 minutes (commit 7821826) and two at a time
  (`make -j2 test`) 15.4 minutes (commit 013745c), both beside the release
  runs 19 and 20, and two at a time alone on the machine 16.4 minutes
  (commit 76aaf73).

Release 1.2, open and weak:
- The `dec_ready` hold at the fast corner keeps 0.154 ns more than its
  50 ps margin (+0.204 ns): the tree stage sizes the hold cells on its
  estimate, routing lowers the capture registers' fast insertion, and no
  stage trims the cells afterwards. The setup it costs is inside the
  +0.255 ns of `dec_ready` setup.
- The least hold margin of the grade is the shift-mode output hold of
  `dec_tag[0]` at the fast corner, +0.020 ns (release 1.0: +0.024 ns on
  `dec_data[30]`).
- The `clk_core` mean is 0.277 ns below release 1.0's, against the plan's
  "about 0.30 ns"; with release 1.0's pins the tree came out 0.078 ns slower
  and its skew 0.10 ns wider than with the grade's own pins (run 18a). The
  skew (0.416 ns) and the worst offset error (94 ps) are within 34 ps and
  6 ps of the design limits of 0.45 ns and 100 ps.
- The plan asked for the trunk at double width; the grade keeps the
  release's trunk rule (double spacing, default width), because wider trunk
  nets left the release's check extraction without complete parasitics, and
  the larger buffers reached the insertion without it.
- The sign-off command's `clock_skew_ns` figure, which counts the scheduled
  rows too, is 0.592 ns for the grade (release 1.0: 0.539 ns); the
  specification's skew among the flops outside the schedule is the
  project's check (0.416 ns).
- CI runs lock, design and bench of the grade and its floorplan check;
  coverage, mutants and the rest run in its sign-off only.
- The grade's pins come from release 1.0's placed database, so the grade's
  placement needs release 1.0's flow through placement first.
- The static drop estimate of the grade is 0.130% (release 1.0: 0.080%),
  above the plan's estimate of about 0.086%; it is far inside the 3% limit
  and, like release 1.0's, assumes feeds on every TopMetal1 strap. Its
  cause was not looked into.

Release 1.3, open and weak:
- The least hold margin is the shift-mode output hold of `dec_data[23]` at
  the fast corner, +0.011 ns (release 1.2: +0.020 ns on `dec_tag[0]`); the
  east registers arrive 0.155 ns before the mean there and drive their pins
  through `sg13g2_buf_1`.
- Setup at the slow corner is +0.178 ns at 8.138 ns (release 1.2: +0.245 ns),
  set by a clock-gate enable in the long-code generator, and `dec_ready`
  setup is +0.194 ns (release 1.2: +0.255 ns) because the east registers
  that capture it arrive 0.042 ns earlier. Both come from the new placement
  and tree; no trial tried to recover them.
- The `dec_ready` hold at the fast corner keeps 0.133 ns above its 50 ps
  margin; the hold cells were not sized again after routing.
- A cluster has two tie cells of each kind, not one as planned: its 29 tied
  inputs exceed the fanout of 8 that one tie cell may drive.
- The interface cells in the shared pin channels of banks 2/3 and 4/7 are
  up to 495 um from a cluster (the reach rule covers the cells outside the
  channels, finding H4); the four port gaps between the row banks count as
  pin channels too.
- No spare flop is on `clk_dmd`; a change in that domain needs a `clk_core`
  flop behind the FIFO's crossing or a rewired clock pin.
- The spare diodes (H5) were not needed by release 1.4, whose changed nets
  passed the antenna checks without them, so no run has used one.
- `make test-function-spares` (lock, design and bench of both
  configurations) is not in CI; they run in the full sign-off.
- Run 22 is two invocations of `make release` in one clean checkout: the
  first built every flow and view and stopped at the sign-off recipe on a
  quoting fault, the second, after the fix, reused those results.
- The static drop of release 1.3 is 0.095%, lower than release 1.2's
  0.130%; its cause was not looked into, and both are estimates.

Release 1.4, open and weak:
- Run 24's `make release` ran its seven sign-off runs side by side, which
  ran the machine out of memory; the kernel killed those of
  `harq_combiner_saturation`, `harq_combiner_dec_held` and
  `harq_combiner_dec_held_115m`. They and all seven release-bar runs were
  started by hand in the same checkout with the recipe's commands. The
  Makefile now runs at most four at a time (commit ad9e5d1), which no clean
  run has tried yet.
- The access test passed every mapped pin, yet routing found five
  neighbours that had to be routed again (`eco/dec_held/reroute.csv`): the
  tie nets that the change reroutes and the covered pins of cluster 29's
  first flop and cluster 28's `o21ai`. The `nets_rerouted` goal of 29 was
  set from the map's 24 and these 5 after the first routed attempts of run
  23, not before them.
- The routing session's own markers missed two Metal2 spacing faults that
  sign-off's routing and DRC checks found (run 23): the held copies of the
  other nets lacked the router's patch rectangles. The stage now adds the
  patches and checks the imported wiring with the router's checker around
  the changed nets, and stops after four rounds.
- The bench's delays from a register write and a read to `ERROR` were taken
  from release 1.1's register transfer, which the specification does not
  give; the set-wins and edge-timing checks are in `backpressure` alone.
  The model's `decoder_edge` is checked only by its self-test. An extra run
  outside the design JSON, `+test=axi +seed=3` at 8.138 ns, fails on
  `AVAIL_CYCLES` with release 1.1's bench and RTL as well; it was not
  investigated.
- The changed-mask list counts every named layer as a mask, marker layers
  included, and compares text by string and place only.
- The set net is driven over about 1.2 mm by the cluster's `nand2_2`
  without its `buf_4` (slew 0.94 ns at the slow corner in the map's
  estimate), inside the Liberty limits.
- `dec_ready` setup is +0.188 ns at `dec_tag[7]` (release 1.3: +0.194 ns).
  The map's estimate showed no change there, so the 6 ps come from the
  routed wiring near the readout; the path was not traced further.

Release 1.5, open and weak:
- The release run is open: `make release` in one clean checkout, with all
  eight configurations signed off with and without the release bars and
  the release's checks, has not finished (run 27,
  `runs/27_release_1_5.rst`), so the table's figures are the development
  layout's (run 26); `runs/signoff.csv` holds run 30's `--record` row of
  `harq_combiner_lp`, from the project's build folder. With `make -j3`, the three other flows held every job
  slot from release 1.0's clock tree until the grade finished, which
  delayed release 1.0, the ECO of release 1.1 and the sign-off phase to the
  session's end; the flows of all six releases finished, with release 1.0
  to 1.4's final DEF as run 24's. The recipe of three
  sign-off runs of four jobs side by side was set from measured peaks (12.3
  GB for release 1.0 and 11.4 GB for release 1.4 at 8.70 ns with four jobs,
  14.0 and 14.7 GB for release 1.5 with eight). Three runs of four jobs
  beside run 27's flows peaked at 38.7 GB of the machine's 47 GB, and both
  that finished in the session passed; the recipe itself has not yet run
  through.
- The sign-off command's macro power is low for this release (the note
  above, and a `tool:` row in `signoff/pending` under a key of the
  project's own). `make lp-power-check` stands in: 60.8 mW against the goal
  of 66.0 mW, charging the macros with the workload's counted edges and
  release 1.4's share for their other pins.
- Mutant 93 of the sign-off draw (a bank's clear-skip term stuck at 1, so
  that every clear writes all its words as in release 1.4) survives: it
  changes nothing at the ports, and the bench may not reach inside the
  design. The macro counts check fails on it (`make lp-counts-bad`), so the
  skip is tested there, but outside the sign-off's draw; 18 of 20 control
  mutants are caught against a bar of 14.
- The downsizing after routing resized 37 logic gates, too few to measure.
  Its first two forms broke the sign-off (a downsized buffer over its load,
  delay cells in the reset tree, a macro input over its slew limit, scan
  shift's reset recovery); it now leaves buffers, the reset tree and the
  macros' input drivers alone as well as the clock, hold and east cells.
- The flow's own extraction reads +0.068 ns of setup on
  `u_ctrl.subpackets[31]`, whose incrementer synthesis left as a ripple of
  single-strength gates behind its new clock gate; the sign-off's reads
  +0.281 ns worst (the `dec_valid` output). The setup floor is judged on the
  sign-off's timing.
- Each gate's place beside its sinks comes from the cloning and the placer;
  no check measures the distance from a gate to its registers.
- The lanes' gate saves about 1.75 mW, less than the plan's 2.5 mW, since
  the lanes run in 61% of the cycles and their history still costs 3.9 uW a
  flop. Words taken, available cycles, the clear record and the lanes'
  `pending` flags stay free-running.
- The workload estimate reads almost no clock power before the tree, so the
  start figure is taken at the tree; its global-route wires read about
  0.9 mW high. It counts no glitches, as the sign-off does not.
- The breakdown counts 1,367 cells that serve several units (the clock
  trunk and buses between units) at the top level.

RTL freeze: the RTL is frozen at the commit that first carries this line,
and locked at release 1.0. Release 1.1's RTL change is a patch in
`eco/saturation/`, which make applies to a copy.

## Use

The test command, which CI runs through `.ci/run`:

    make -j2 test

It runs two of these at a time: `signoff run signoff/harq_combiner.toml --only
lock,design,bench,coverage,mutants`, the same on release 1.1's configuration
`signoff/harq_combiner_saturation.toml` after `make eco-src` has applied
its patches, `signoff run signoff/harq_combiner_122m88.toml --only
lock,design,bench` on release 1.2's (the locked bench at the grade's
periods), `make eco-bench-release-1.0` (the 1.1 bench must fail on the
release 1.0 RTL, on a sum of -128 where -127 is wanted), the formal proofs (`make proofs`, with
SymbiYosys), the flow through global placement (it
stops on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply), `signoff run --early` on the
placed database, the floorplan check, the grade's flow through
placement with its floorplan check (`make grade-check-floor`: the 52%
starting utilization, the macros, channels and pins on the grade's placed
database), release 1.3's placement with its floorplan check and the
spare check on the placed database (`make spares-check-placed`),
`signoff run --only lock,design,bench` on both release 1.4 configurations
(`make test-function-dec-held`, the 1.4 bench at 8.138 and 8.70 ns), and
`make dec-held-bench-release-1.3` (the 1.4 bench must fail on release 1.3's
RTL, on bit 6), `signoff run --only lock,design,bench` on release 1.5's
configuration (`make test-function-lp`), the port trace of release 1.5
against release 1.4 (`make lp-trace`), and release 1.5's placement with its
floorplan check and the spare check (`make lp-check-placed`). So CI
runs, for release 1.0: lock, design, bench, coverage, mutants, proofs,
placement, `--early` and the floorplan check; for release 1.1: lock,
design, bench, coverage, mutants and the 1.1 bench's failure on the 1.0
RTL; for release 1.2: lock, design, bench and the floorplan check of its
placement; for release 1.3: the floorplan check and the spare check of its
placement (its lock, design and bench are those of releases 1.1 and 1.2 and
run in its full sign-off, `make test-function-spares` runs them alone);
for release 1.4: lock, design and bench of both configurations and the 1.4
bench's failure on release 1.3's RTL; for release 1.5: lock, design and
bench, the port trace against release 1.4, and the floorplan and spare
checks of its placement. Dry
runs of `.ci/run` on a clean clone passed in 17.7 minutes (commit 8059d6b,
the first with the spare placement in `make test`, beside run 21's flow),
16.2 minutes (commit 2558a75, beside run 22) and 16.4 minutes (commit
bef914f, alone on the machine); with release 1.4's checks, 14.4 minutes
(commit 3cf145a, beside run 24's flows, and commit 421f89f, alone), after the bench builds of the
release 1.1 and 1.4 failure checks were made unoptimized (their optimized
compile of the kit's SRAM model took ten minutes each). With release 1.5's
function checks, port trace and placement, a dry run on commit 5d90327 passed
in 34.5 minutes beside run 27's flows and a view build, which shared the
machine's 15 cores; no dry run has timed it alone. A dry run on commit
1f1fc62 (run 28's constraints, stage and checks) passed in 27.8 minutes
beside three of run 28's sign-off runs, and one on commit 8eb1814 in 18.8
minutes alone on the machine. `signoff` is a tool that the
project needs; it is installed on the build machine, as are Yosys,
OpenROAD, Verilator, Icarus Verilog and KLayout.

Other targets:

| target | what it does |
|---|---|
| `make signoff` | the six releases from a clean checkout, the full `signoff run` with `--record` on each of the eight configurations (three at a time, four jobs each, with each run's peak memory in `build/signoff_NAME.peak`), `make checks`, `make eco-checks`, `make grade-checks`, `make spares-checks`, `make spares-checks-115m`, `make dec-held-checks` (with the changed-mask list), `make dec-held-checks-115m` and `make lp-checks` |
| `make release` | the six releases' flows and views (`make views`, `eco-views`, `grade-views`, `spares-views`, `spares-list`, `dec-held-views`, `dec-held-list`, `lp-views`, `lp-list`), then for each configuration `signoff run --record` followed by `signoff run --release`, three configurations at a time, the project's checks on every database, and release 1.5's power breakdown, power check and macro counts check (run 27 used `make -j3 release THREADS=8`, where three flows held every job slot; four jobs give release 1.0's stages one of their own) |
| `make lp-src`, `make lp-bench` | release 1.5's patched copy in `build/low_power/src`, and the locked bench's 12 runs on it at 8.70 ns |
| `make lp-final`, and `lp-` before any flow target | release 1.5's flow in `build/harq_combiner_lp` |
| `make lp-views`, `make lp-list`, `make lp-breakdown`, `make lp-clocking-table FLOW_RUN='run NN'` | release 1.5's hand-off views, spare list, power breakdown from its sign-off run, and schedule table in `doc/clocking.rst` |
| `make lp-checks`, `make lp-checks-bad` | the project's checks on release 1.5 (insertion with the P1 limits, the setup floor, the spare check with its `clk_dmd` flops), and the spare, insertion and setup-floor checks on bad inputs that must fail them |
| `make lp-trace`, `make lp-trace-bad` | every bench run's port trace on release 1.5 against release 1.4, and the comparison on a copy with one reset value changed, which must fail |
| `make lp-counts-check`, `make lp-counts-bad`, `make lp-power-check`, `make lp-power-check-bad` | the workload's macro counts, which must show each macro change at work, the same on a copy whose banks clear every word, and the power with the macros charged by counted edges against 66.0 mW, which must fail on release 1.4 at 8.70 ns |
| `make lp-estimate`, `make -f flow/power_estimate.mk power-estimate` | the workload's power estimated on a placed or clock-tree database |
| `make dec-held-src`, `make dec-held-synth` | release 1.4's patched copy in `build/dec_held/src` and its synthesis at the grade's period |
| `make dec-held-map`, `make dec-held-final` | the ECO map's pin access, timing and spare reserve on a copy of release 1.3's database; the ECO stage on that database, to GDS, extraction and reports in `build/harq_combiner_dec_held` |
| `make dec-held-views`, `make dec-held-list`, `make dec-held-masks` | release 1.4's hand-off views, the spare list with the used cells marked and the map, and the changed-mask list |
| `make dec-held-checks`, `make dec-held-checks-115m`, `make dec-held-checks-bad` | the project's checks on release 1.4 (the spare check with the map, the reset simulation reading `ERROR`, the changed-mask list), its clock checks with release 1.0's constraints, and the spare check and mask list on bad inputs that must fail them |
| `make dec-held-bench`, `make dec-held-bench-release-1.3` | the 1.4 bench on the patched RTL, and on release 1.3's RTL where it must fail |
| `make dec-held-paths`, `make dec-held-picture`, `make dec-held-clocking-table FLOW_RUN='run NN'` | the new paths' timing, the picture of the changed wiring, and release 1.4's schedule table in `doc/clocking.rst` |
| `make spares-final`, and `spares-` before any flow target | release 1.3's flow in `build/harq_combiner_spares`, from release 1.2's netlist |
| `make spares-views`, `make spares-list`, `make spares-picture` | release 1.3's hand-off views, its spare list, and the README's picture with the spares in red |
| `make spares-check`, `make spares-check-bad`, `make spares-checks`, `make spares-checks-115m` | the spare check on the placed and final databases, the same on two bad databases that must fail it, the project's checks on release 1.3, and its clock checks with release 1.0's constraints |
| `make -f eco/dec_held/count.mk dec-held-count` | release 1.4's `dec_held` patch synthesized in `build/dec_held` and its logic difference counted by cell kind against release 1.2's netlist |
| `make grade-start-timing` | release 1.1's routed database timed by the sign-off command with the grade's configuration, sorted into the plan's classes (run 17) |
| `make grade-synth`, `make grade-place`, `make grade-final`, and `grade-` before any flow target | the grade's flow in `build/harq_combiner_122m88` |
| `make grade-views`, `make grade-checks`, `make grade-clocking-table FLOW_RUN='run NN'` | the grade's hand-off views, the project's checks on its database, and its schedule table in `doc/clocking.rst` |
| `make eco-src` | the release 1.0 RTL, bench and model copied to `build/eco/saturation/src` and patched, cases generated |
| `make eco-synth`, `make eco-final` | synthesis of the patched RTL; the ECO on release 1.0's final database, to GDS, extraction and reports |
| `make eco-views`, `make eco-checks` | hand-off views and the project's checks of release 1.1 |
| `make eco-bench`, `make eco-bench-release-1.0` | the 1.1 bench on the patched RTL, and on the release 1.0 RTL where it must fail |
| `make final` | the flow to the routed, filled database and GDS |
| `make views` | hand-off views (below) |
| `make proofs` | the formal proofs behind the mutant results |
| `make checks` | the project's own checks (skew, insertion, offsets, hold-buffer area, utilization, TopMetal2 spacing, scan shift, four-state reset, clock slew, and the `clk_cfg`/`clk_core` alignment on the sign-off's parasitics) |
| `make clock-alignment-bad` | the alignment check with a stated tolerance of 5.0 ns and with no sign-off parasitics, each of which must fail it |
| `make model` | the Murphi models, outside CI; needs the distribution's `rumur` |
| `make synth`, `make place`, `make groute` | flow stages |

The flow writes to `build/`, which may be a link to a cache folder.

## Hand-off views

`make views` builds every view below into `views/` of the flow's build
folder, from the final database, each only when the content of its inputs
has changed.

| view | what it is | target |
|---|---|---|
| `harq_combiner.gds` | layout, merged with the kit's cells and the SRAM macros | `make views` |
| `harq_combiner.lef` | abstract: outline, signal pins, obstructions on Metal1 to Metal5, `VDD` and `VSS` pins on TopMetal1 | `make views` |
| `harq_combiner_slow.lib`, `harq_combiner_fast.lib` | timing models of the routed block with extracted parasitics, one per corner | `make views` |
| `harq_combiner_slow_model_check.txt`, `harq_combiner_fast_model_check.txt` | port timing of each model against the flat netlist | `make views` |
| `harq_combiner.v` | scan-inserted netlist without fill | `make views` |
| `harq_combiner_scan_chains.txt` | each chain's ports, clock and length, and its flops in shift order | `make views` |
| `harq_combiner_slow.spef`, `harq_combiner_fast.spef` | extracted parasitics at both corners | `make views` |
| `func.sdc`, `shift.sdc` | standalone constraints of both modes, names and numbers resolved | `make views` |
| `func_sdc_check.txt`, `shift_sdc_check.txt` | the standalone constraints read alone in OpenSTA, with the slacks they reproduce | `make views` |
| `harq_combiner_skew_schedule.csv` | the skew schedule as built, with each row's paths and slacks | `make views` |
| skew schedule table in `doc/clocking.rst` | the same schedule for the clocking document | `make clocking-table FLOW_RUN='run NN'` |

`make eco-views` builds the same views of release 1.1 into
`build/eco/saturation/views/`, from the ECO's database, and `make
grade-views` those of release 1.2 into `build/harq_combiner_122m88/views/`,
from the grade's database (its standalone constraints from
`sdc/func_122m88.sdc` and `sdc/shift_122m88.sdc`, its schedule from
`flow/skew_schedule_122m88.csv`).

`make spares-views` builds the views of release 1.3 into
`build/harq_combiner_spares/views/` (its constraints and schedule are the
grade's), and `make spares-list` adds `harq_combiner_spare_list.csv` there:
one line for each spare cell with its cluster, instance, cell, lower-left
corner in um, and for the flops the clock, scan chain and position.

`make dec-held-views` builds release 1.3's views again from release 1.4's
database into `build/harq_combiner_dec_held/views/` (the LEF equal to
release 1.3's), and `make dec-held-list` adds the spare list with a
`change` column that marks the nine used cells, the ECO map
(`harq_combiner_eco_map.csv`) and its list of neighbours routed again
(`harq_combiner_eco_rerouted.csv`); `make dec-held-masks` writes the
changed-mask list (`harq_combiner_changed_masks.txt`) there.

`make lp-views` builds release 1.3's set of views from release 1.5's
database into `build/harq_combiner_lp/views/` (its constraints release
1.0's, its schedule `flow/skew_schedule_lp.csv`), `make lp-list` adds the
spare list, and `make lp-breakdown` the power breakdown
(`harq_combiner_power_breakdown.txt`, with tables by kind, unit and register
group) from the sign-off run's per-instance power and the macro counts.

`doc/integration.rst` describes how the chip takes the block.

## Documents

- `doc/interface.rst`: ports, registers and behaviour (the specification)
- `doc/plan.rst`: units, pipelines, resets, clocking and budgets
- `doc/floorplan.rst`: floorplan and power grid
- `doc/clocking.rst`: clock trees and the skew schedule as built
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/verification.rst`: the test plan
- `doc/models.rst`: the Murphi models
- `doc/checks.rst`: the project's own checks
- `runs/`: the table of runs and a record of each run that decided something
