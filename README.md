# Calicut-MUD

Calicut-MUD is a multi-user MIMO detector for the return link of a multibeam satellite gateway, built in
ASAP7 for a 1.1 GHz core clock. Four beam feeds are aligned into one 96-bit vector a cycle and dealt in
512-vector slots to eight detector slices (`mud_slice`), each with six 256x64 SRAMs. A slice estimates the
4x4 channel and the noise from the slot's pilot preamble, builds a sorted MMSE-QR detector and detects
every data vector by filtering and one-cycle-per-user successive cancellation. The top level
(`calicut_mud`) merges the slices' 6-bit LLRs onto one valid/ready port. Configuration is an AHB-Lite
slave on the 400 MHz fabric clock. The specification is [doc/plan.rst](doc/plan.rst); the ports and
registers are in [doc/interface.rst](doc/interface.rst).

![calicut_mud, base revision with its engineering change as signed off in the release run release-5 of bb1e071: eight slices in two rows, the top's logic in the channels, pins on the west, south and east edges](runs/calicut_mud_base_release5_route.png)

**Commit bb1e071 is signed off at every level and passes every own check** in the release run release-5
([runs/release-5.rst](runs/release-5.rst)): both slices as routed (27 and 28 checks), both tops on their
engineering change (28 and 29 checks, setup +28.4 and +22.2 ps, hold +5.9 and +3.8 ps), and in both revisions the
layout and clock checks, the damaged layouts, the scan shift and its cut chain, flat timing and the hand-off.
Release-5 ran `make signoff` in the checkout of the earlier release runs and kept their builds where the inputs'
content was unchanged, so it is not yet the release run from an empty `build/` that release 1.0 is defined by
([doc/release.rst](doc/release.rst)); that run, under the release bars, is the open item `full_signoff_runs`.
Every layout of release-5 holds the top RTL mends of b728d73: a counter read's ERROR held through its second
cycle, and a full feed FIFO that takes the write when its head pops ([runs/top-mends.rst](runs/top-mends.rst)).

The table gives release-5's figures, each with its run. The outlines are frozen
(doc/plan.rst, section "RTL freeze"): the slice is 162.648 x 174.15 um (28,325 um2) and the top 722.412 x
369.09 um (266,635 um2), the final revision in the base's outlines and with its pins. The RTL changes since the
freeze are listed in [doc/release.rst](doc/release.rst), and every open item in [signoff/pending](signoff/pending).

Each figure names its run, and the runs' records in [runs/](runs/README.rst) name their commits. A release
checkout has no locked limits beside it, so its lock check reads "not applicable"; `signoff lock` in the
development checkout, whose locked limits equal the release commit's, reads LOCK PASS.

| Target | Specification | base | final | Runs |
|---|---|---|---|---|
| Sign-off verdict, slice | SIGNOFF PASS | SIGNOFF PASS, 27 checks, as routed | SIGNOFF PASS, 28 checks, frozen outline and pins held | release-5 (bb1e071), both |
| Sign-off verdict, top | SIGNOFF PASS | SIGNOFF PASS, 28 checks, on the engineering change (72 clock spread stages, 74 hold buffers) | SIGNOFF PASS, 29 checks, frozen outline and pins held, on the engineering change (60 stages and one clock buffer moved, 20 hold buffers) | release-5, both |
| Accepted vectors at one vector a cycle | 1000 per 1000 | 1000 | 1000 | signoff bench: release-5, both |
| Longest slot, `NUM_CMAC` = 3 | at most 4,096 cycles | 3,081 | 3,549 | signoff bench: release-5, both |
| Slice setup and hold, extracted, 5% OCV, both modes, SS/TT/FF | 0 | setup +3.9 ps (SS), hold +5.5 ps (FF); estimates on the SRAM paths | setup +8.5 ps (SS), hold +6.6 ps (FF); as base | release-5, both |
| Top setup and hold, same conditions | 0 | setup +28.4 ps, hold +5.9 ps; estimates at the slice pins (slice Liberty) | setup +22.2 ps, hold +3.8 ps; as base | release-5, both |
| Slice and top detailed routing | 0 violations | 0 and 0 | 0 and 0 | router and sign-off routing check: release-5, both |
| Slice DRC, LVS, IR drop, power | see doc/plan.rst | drc 0 in 62 of 306 windows, lvs clean, IR drop 0.58% and 49.5 mW (estimates) | drc 0 in 62 of 306 windows, lvs clean, IR drop 0.48% and 52.9 mW (estimates) | release-5, both |
| Top DRC, LVS, IR drop, power | see doc/plan.rst | drc 0 in 541 of 2,701 windows, lvs passes, IR drop 1.16% VDD and 408.0 mW (estimates) | drc 0 in 541 of 2,701 windows, lvs passes, IR drop 1.24% VDD and 435.2 mW (estimates) | release-5, both |
| Slice clock slew (TT) and data slew | 60 ps, 320 ps | 40.0 ps; 294.6 ps | 55.6 ps; 287.5 ps | release-5, both |
| Top clock slew and port skew, data slew | 60 ps, 45.5 ps, 320 ps | 50.3 ps, 19.2 ps, 277.8 ps | 47.6 ps, 20.4 ps, 286.2 ps | release-5, both |
| Slice insertion delay (SS, FF) | reported | 271.0 ps, 167.3 ps | 265.8 ps, 164.2 ps | make check-clock in check-layout: release-5, both |
| Top registers' clock spread (SS, FF) | at most 60 ps | 48.5 ps, 29.1 ps (as routed: 62.7 ps at SS) | 45.2 ps, 26.6 ps (as routed in release-2: 74.7 ps at SS) | make check-clock in check-layout: release-5, both |
| Slice clock lead over the top's registers (SS) | slice insertion, within 45.5 ps | 258.0 to 268.7 ps against 271.0 ps | 248.0 to 257.2 ps against 265.8 ps | make check-clock: release-5, both |
| Slice utilization after scan and placement repair | base 50 to 54%, final at most 56% | 52.6% | 54.9% | make check-layout: release-5, both |
| Top outline and channels | about 2:1, channels at most 10 um | 722.4 x 369.1 um (1.96:1), channels 9.72 and 9.99 um | the same | make check-layout: release-5, both |
| SLVT share | at most 25% of cells | slice 0.9%, top 0.6% | slice 1.0%, top 0.7% | make check-layout: release-5, both |
| Slice cells placed (sign-off's count) | about 80,000 base, 84,000 final (corrected plan) | 80,790 | 86,001 | release-5, both |
| RTL line and branch coverage | 90% | slice 99.8%, 99.1%; top 99.8%, 99.3% | slice 99.6%, 99.0%; top 99.7%, 99.2% | signoff coverage: release-5, both |
| Mutants caught | 26 of 30, 14 of 20 in control | slice 29 of 30, 17 of 20; top 29 of 30, 18 of 20 | slice 29 of 30, 18 of 20; top 29 of 30, 18 of 20 | signoff mutants (doc/verification.rst): release-5, both |
| Scan shift through every chain of the routed netlists | every chain | 18 of 18, 0 bits wrong; a cut chain rejected | 18 of 18, 0 bits wrong; a cut chain rejected | make scan-shift, scan-shift-rejected: release-5, both |
| Flat timing across the hierarchy, SS and FF | 0 | PASS: setup +3.9 ps (SS), hold +5.8 ps (FF) in function and +5.9 ps in scan shift | PASS: setup +15.2 ps (SS), hold +3.8 ps (FF) in function and +4.6 ps in scan shift | make flat-timing: release-5, both |
| Hand-off views | every view written and read back | READBACK PASS, 21 files | READBACK PASS, 21 files | make handoff: release-5, both |

Figures marked as estimates rest on the SRAM's typical-only model (2 mW an SRAM, a 10% derate on its arcs) or on
the slice's abstract and Liberty models. The slices' Liberty models read hold at the slice boundary 10 to 16 ps
better than flat timing: out of the slices, each clock-to-output arc follows the slice's late path and keeps the
8 fF output load of the slice's constraints (runs/top-final-route.rst). Flat timing is therefore the check that
decides the boundary.

## Release

Release 1.0 is described in [doc/release.rst](doc/release.rst): its contents, the changes since RTL freeze with
the reason for each, and the open items. Its candidate is bb1e071, which holds the top's RTL mends, the
specification as it now reads, the engineering change that mends the tops' clock spread and their hold at the
ports, and a release script whose full sign-offs take turns. `make signoff` of that commit ran on 28 December in
the checkout of the earlier release runs, whose build it keeps where the inputs' content is unchanged (run
release-5, [runs/release-5.rst](runs/release-5.rst)). It signed off every level and passed every own check of
both revisions; its summary reads "release summary: PASS (base PASS, final PASS)". The base top's engineering
change of that run was built just before it, by the release's own command, and kept by its stamp. A run from an
empty `build/` under the release bars is what still stands between bb1e071's design and release 1.0. That run,
release-6 of 3e0d46c (whose design and flow are bb1e071's), has rebuilt both slices from nothing to the same timing
as release-5 and signed off the base slice under the release bars; it was stopped with the session while routing
the base top ([runs/release-6.rst](runs/release-6.rst)).

Earlier candidates: release-4 of 713fa42 signed off every level and its base revision's flat timing missed hold
by 0.1 ps at two feed ports, which bb1e071 mends ([runs/release-4.rst](runs/release-4.rst)); release-3 of
ce07e1a was stopped when two slice sign-offs side by side ran out of memory
([runs/release-3.rst](runs/release-3.rst)); release-2 of 3c6afca stopped on the tops' clock spread
([runs/release-2.rst](runs/release-2.rst)); and 3688838 (release-1) holds both top faults, and its build was lost
before the final top's change had finished its sign-off.

Release-5's sign-off runs used the plain bars. From the commit that records it, the release script runs every
full sign-off under `signoff run --release` ("the release bars; nothing may be open"), which also holds its main
figures within 2% of the committed `runs/signoff.csv` and lets it record nothing. On release-5's databases
both slices and the base top read SIGNOFF PASS under the release bars, by hand after the run (28, 29 and 29
checks, [runs/release-5.rst](runs/release-5.rst)); the final top's run under them was stopped by the out-of-memory killer
beside the release run release-6 and has no verdict.

## Tools

You need the installed `signoff` command, which is the project's sign-off, OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13,
KLayout and Python 3 with NumPy. Nothing is fetched from a registry.

## Test

    make -k -j4 --output-sync=target ci

This is what CI runs (`.ci/run`): `signoff run --only lock,design,bench,coverage,mutants` on both levels, the
slice through detailed placement with the layout checks (a missed target passes only where `signoff/pending`
lists it, now the utilization of CI's own placement, which keeps the synthesis buffers; the checks must also reject seven damaged copies) and early
sign-off, and the top's synthesis with early sign-off against the planned slice views. CI builds under
`build/ci/` and places the slice without the timing- and routability-driven modes, to stay within its time; the
flow's own databases are not touched. Other useful commands:

    tests/run_bench.sh                      # the top-level testbench in Verilator, every run
    DESIGN=designs/calicut_mud_final.json tests/run_bench.sh   # the same on the final revision (after make build/rtl-final/.done)
    tests/xcheck/run_xcheck.sh              # four-state reset check in Icarus
    python3 tests/test_model.py             # the reference model against floating point
    make place LEVEL=mud_slice REV=base     # a level through detailed placement, under build/mud_slice-base/
    make timing LEVEL=mud_slice REV=base    # timing at a saved stage (TIMING_STAGE=3_place by default)
    make check-layout LEVEL=mud_slice REV=base ODB=...   # the project's own target checks on a database
    make check-clock LEVEL=calicut_mud REV=base ODB=...  # insertion delay, skew and the slice clock lead
    make scan-shift REV=base                # shift a pattern through every chain of the routed netlists
    make flat-timing REV=base               # the top and its slices in one sta session, each mode and corner
    make handoff REV=base                   # GDS, netlists, SPEF, SDC, slice LEF and Liberty, read back, under build/handoff-base/
    make signoff                            # both revisions at both levels from a clean checkout, hours

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `top/`, `slice/`, and `common/` with the SRAM, clock-gate and synchronizer wrappers |
| `tb/`, `tests/` | testbench, simulation models of the SRAM and ICG, the model's cases (`tests/cases/`, generated by `model/gen_cases.py`) |
| `model/` | bit-exact reference model and case generator |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/`, `Makefile` | ORFS settings and hooks, floorplan, pin, abstract, scan and check scripts |
| `signoff/` | `signoff` configurations, the locked limits and the pending list |
| `doc/` | specification, interfaces, integration notes, design review, verification plan, model guide |
| `runs/` | run table, run records and layout pictures |
