# bateleur-harq

`harq_combiner` is the reverse-link H-ARQ subpacket combiner of a base-station
modem. It descrambles soft values from the demodulator with each user's long
code, de-interleaves them into per-packet 8-bit accumulators held in eight
two-port SRAM banks, and streams combined packets to the turbo decoder. It is
implemented flat in IHP SG13G2 at 8.70 ns (115 MHz) with nine
`RM_IHPSG13_2P_512x32_c2_bm_bist` macros and four accumulate lanes.

![layout](runs/layout.png)

**Status: release 1.0 and release 1.1 are signed off.**

| release | what it is | commit | run | verdict |
|---|---|---|---|---|
| 1.0 | the design as specified up to release 1.0, with sums clamped to -128 to +127 | 06e0e7c | 13, again in 15 and 16 | SIGNOFF PASS, also with `--release` |
| 1.1 | release 1.0's layout with a functional ECO: sums clamped to the symmetric range -127 to +127 | c672179 | 16 | SIGNOFF PASS, also with `--release` |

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
  each beside other runs, against an aim of 20.

RTL freeze: the RTL is frozen at the commit that first carries this line,
and locked at release 1.0. Release 1.1's RTL change is a patch in
`eco/saturation/`, which make applies to a copy.

## Use

The test command, which CI runs through `.ci/run`:

    make test

It runs `signoff run signoff/harq_combiner.toml --only
lock,design,bench,coverage,mutants`, the same on release 1.1's configuration
`signoff/harq_combiner_saturation.toml` after `make eco-src` has applied
its patches, `make eco-bench-release-1.0` (the 1.1 bench must fail on the
release 1.0 RTL, on a sum of -128 where -127 is wanted), the formal proofs (`make proofs`, with
SymbiYosys), the flow through global placement (it
stops on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply), `signoff run --early` on the
placed database and the floorplan check. `signoff` is a tool that the
project needs; it is installed on the build machine, as are Yosys,
OpenROAD, Verilator, Icarus Verilog and KLayout.

Other targets:

| target | what it does |
|---|---|
| `make signoff` | both releases from a clean checkout, the full `signoff run` with `--record` on each configuration, `make checks` and `make eco-checks` |
| `make release` | `make signoff`, `make views`, `make eco-views`, and then `signoff run --release` on both configurations |
| `make eco-src` | the release 1.0 RTL, bench and model copied to `build/eco/saturation/src` and patched, cases generated |
| `make eco-synth`, `make eco-final` | synthesis of the patched RTL; the ECO on release 1.0's final database, to GDS, extraction and reports |
| `make eco-views`, `make eco-checks` | hand-off views and the project's checks of release 1.1 |
| `make eco-bench`, `make eco-bench-release-1.0` | the 1.1 bench on the patched RTL, and on the release 1.0 RTL where it must fail |
| `make final` | the flow to the routed, filled database and GDS |
| `make views` | hand-off views (below) |
| `make proofs` | the formal proofs behind the mutant results |
| `make checks` | the project's own checks (skew, insertion, offsets, hold-buffer area, utilization, TopMetal2 spacing, scan shift, four-state reset, clock slew) |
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
`build/eco/saturation/views/`, from the ECO's database.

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
