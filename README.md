# bateleur-harq

`harq_combiner` is the reverse-link H-ARQ subpacket combiner of a base-station
modem. It descrambles soft values from the demodulator with each user's long
code, de-interleaves them into per-packet 8-bit accumulators held in eight
two-port SRAM banks, and streams combined packets to the turbo decoder. It is
implemented flat in IHP SG13G2 at 8.70 ns (115 MHz) with nine
`RM_IHPSG13_2P_512x32_c2_bm_bist` macros.

Status: trial netlist; not signed off.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clk_core period, slow corner | 8.70 ns | not yet run | |

## Use

The test command, which CI runs through `.ci/run`:

    make test

It runs `signoff run signoff/harq_combiner.toml --only lock,design,bench`, the
flow through global placement, `signoff run --early` on the placed database
and the floorplan check. `signoff` is a tool that the project needs; it is
installed on the build machine, as are Yosys, OpenROAD, Verilator, Icarus
Verilog and KLayout.

Other targets: `make model` (Murphi models, outside CI; needs the
distribution's `rumur`), `make synth`, `make place`, `make groute`.

## Documents

- `doc/interface.rst`: ports, registers and behaviour (the specification)
- `doc/plan.rst`: units, pipelines, resets, clocking and budgets
- `doc/floorplan.rst`: floorplan and power grid
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/verification.rst`: the test plan
- `doc/models.rst`: the Murphi models
- `runs/`: the table of runs and a record of each run that decided something
