# bateleur-harq

`harq_combiner` is the reverse-link H-ARQ subpacket combiner of a base-station
modem. It descrambles soft values from the demodulator with each user's long
code, de-interleaves them into per-packet 8-bit accumulators held in eight
two-port SRAM banks, and streams combined packets to the turbo decoder. It is
implemented flat in IHP SG13G2 at 8.70 ns (115 MHz) with nine
`RM_IHPSG13_2P_512x32_c2_bm_bist` macros and four accumulate lanes.

![layout](runs/layout.png)

**Status: routed to GDS, not signed off.** The full sign-off run on the
routed layout (run 05 in `runs/`) gives SIGNOFF FAIL: 28 checks pass, and
the two that fail are listed in `signoff/pending`: macro pin capacitance and
slew (`electrical`), and the missing `runs/signoff.csv` row (`record`). The
project's own checks all pass. The RTL is frozen (see below).

## Targets and results

Figures are from sign-off run 05 and `make checks` on one layout, built by
the flow between commits 273d5db and 5a76916. The clock-tree, routing and
ECO scripts committed after that were revised for the `electrical` item and
have not yet been run to a full sign-off. Timing is with extracted
parasitics, 5% OCV and the specification's uncertainties.

| target | specification | measured |
|---|---|---|
| setup, slow corner (1.08 V, 125 C), clk_core at 8.70 ns | slack >= 0 | +0.384 ns |
| hold, fast corner (1.32 V, -40 C) | slack >= 0 | +0.030 ns (slow +0.143 ns) |
| skew among flops outside the schedule | <= 0.6 ns | 0.598 ns slow, 0.314 ns fast |
| insertion delay, offsets included | <= 2.7 ns | 2.286 ns slow, 1.030 ns fast |
| clk_core mean insertion (plan) | 2.2 ns at slow | 1.880 ns |
| scheduled offsets against the schedule | within 150 ps | worst 143 ps (FIFO port B, slow) |
| hold buffers | < 8% of cell area | 0.55% (3,306 of 603,288 um2) |
| starting utilization | 52% | 52.00% |
| outline | 1.5:1, long west to east | core 2,275.7 x 1,515.8 um, die 2,295.4 x 1,538.5 um (3.53 mm2) |
| signal layers | Metal1 to Metal5 | nothing above Metal5 |
| TopMetal2 | left to the chip | 0 shapes |
| static IR drop | <= 3% per rail | 0.085% (estimate: fed over every TopMetal1 strap, no bump plan) |
| slew and capacitance | Liberty limits | **open**: 22 macro pins over at slow |
| DRC, LVS | clean | 0 markers, LVS clean |
| lane rate (bench workload) | >= 0.99 value per lane per cycle | 1.000 |
| hand-off (bench workload) | <= 191,000 cycles | 1,971 cycles |
| cells | planned 31,000 | 24,914 logic cells (28,600 synthesized) at LANES = 4 |
| power, workload at typical | | 71.2 mW (macros 34.1 mW) |

The plan estimated 31,000 cells. The first synthesis of the full RTL at
LANES = 4, the largest setting the architecture allows, gave about 25,000
logic cells, so the planned size is corrected to that figure and nothing
was padded.

## Open and closed

Closed: specification, reference model, RTL, testbench (12 runs, all pass,
100% of lines and 99.2% of branches, 28 of 30 and 19 of 20 mutants caught),
Murphi models, constraints for both modes, the flow to GDS, scan (ten
chains, 5,250 flops, shift-simulated), the clock tree with its skew schedule,
and every `signoff` check except the two open items.

Open:
- `electrical`: the read-data registers of banks 3 and 4 and the write-data
  registers of banks 2 and 3 are placed away from their macro's pins, so
  the macro-driven nets are long. The fix is to keep each bank's registers
  in its pin channel and to buffer macro outputs after routing.
- `record`: `runs/signoff.csv` is written by the first full run with
  `--record`.
- The IR-drop figure assumes feeds on every TopMetal1 strap; the chip's bump
  or pad positions are not known here.
- The clock skew is 2 ps inside its limit at the slow corner.

RTL freeze: the RTL is frozen at the commit that first carries this line.
Later RTL changes need a reason from a report, a review or a failing test.

## Use

The test command, which CI runs through `.ci/run`:

    make test

It runs `signoff run signoff/harq_combiner.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement (it
stops on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply), `signoff run --early` on the
placed database and the floorplan check. `signoff` is a tool that the
project needs; it is installed on the build machine, as are Yosys,
OpenROAD, Verilator, Icarus Verilog and KLayout.

Other targets:

| target | what it does |
|---|---|
| `make signoff` | the whole layout from a clean checkout, the full `signoff run` and `make checks` |
| `make final` | the flow to the routed, filled database and GDS |
| `make views` | hand-off views: GDS, LEF, Liberty, netlist, SPEF and SDC |
| `make checks` | the project's own checks (skew, insertion, offsets, hold-buffer area, utilization, TopMetal2 spacing, scan shift, four-state reset) |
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
