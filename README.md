# Calicut-MUD

Calicut-MUD is a multi-user MIMO detector for the return link of a multibeam satellite gateway, built in
ASAP7 for a 1.1 GHz core clock. Four beam feeds are aligned into one 96-bit vector a cycle and dealt in
512-vector slots to eight detector slices (`mud_slice`), each with six 256x64 SRAMs. A slice estimates the
4x4 channel and the noise from the slot's pilot preamble, builds a sorted MMSE-QR detector and detects
every data vector by filtering and one-cycle-per-user successive cancellation. The top level
(`calicut_mud`) merges the slices' 6-bit LLRs onto one valid/ready port. Configuration is an AHB-Lite
slave on the 400 MHz fabric clock. The specification is [doc/plan.rst](doc/plan.rst); the ports and
registers are in [doc/interface.rst](doc/interface.rst).

![calicut_mud, base revision as routed and signed off in the release run release-1 of 3688838: eight slices in two rows, the top's logic in the channels, pins on the west, south and east edges](runs/calicut_mud_base_release1_route.png)

**The current RTL is not yet signed off: its release run, release-3 of ce07e1a, is in progress.** Release 1.0 is one
run of `make signoff` from a clean checkout of its commit, with SIGNOFF PASS at every level and every own check
passed. Two faults in the top's RTL, shared by both revisions, were mended in b728d73: a counter read's ERROR that
turned into OKAY in its second cycle, and a full feed FIFO that refused the write in the cycle in which its head
popped ([runs/top-mends.rst](runs/top-mends.rst)). The release run of that RTL, release-2 of 3c6afca
([runs/release-2.rst](runs/release-2.rst)), signed off both slices and the base top as routed, and then the
project's layout check found both tops' register clock spread at SS over its 60 ps target (62.7 ps base, 74.7 ps
final). The engineering change now mends the spread on the routed top (doc/spec/physical.rst, section
"Engineering change"; [runs/top-spread-eco.rst](runs/top-spread-eco.rst)): on release-2's routed tops it reads
45.7 ps (base) and 44.9 ps (final) once extracted, with every layout target met and sign-off's timing passed
(setup +27.5 and +20.7 ps at SS, hold +2.4 and +3.4 ps at FF). Release-3 runs `make signoff` of ce07e1a in
release-2's checkout and build ([runs/release-3.rst](runs/release-3.rst)), started at 01:15 on 28 December. Its
final slice read SIGNOFF PASS (28 checks). Its base slice's sign-off read SIGNOFF FAIL because the routing check
ended in an error: the out-of-memory killer stopped its openroad while the two slices' sign-offs ran side by side
(listed in pending as release_signoff_memory). The base revision's run was ended there, and the release is to be
started again once the sign-offs cannot meet at that check.

The table gives the figures of the earlier release run release-1 of 3688838 ([runs/release-1.rst](runs/release-1.rst)),
whose build was lost with the machine before the final top's engineering change had finished its sign-off, except
the top clock spread row, which is of the mended RTL. The slices' RTL is the same in all runs, and in release-2
both slices read SIGNOFF PASS as routed with every recorded figure equal to release-1's (setup, hold, power, area,
wire length, bench, mutants, utilization and insertion delay). The base top of release-2 read SIGNOFF PASS as routed
(28 checks; setup +23.8 ps at SS, hold +2.4 ps at FF), its damaged layouts were rejected and its 18 scan chains
shift with 0 bits wrong, and its clock spread missed the layout check as above. The final top of release-2 missed
hold by 1.4 ps at SS as routed; the engineering change of ce07e1a repairs that hold miss with the spread. The other
top figures in the table are of the top's RTL before the mends. In release-1 the base revision read SIGNOFF PASS
at both levels as routed and passed every check, and the final slice read SIGNOFF PASS. The final top as routed
missed hold by 5.9 ps at FF in `u_reset`, and its engineering change (five hold buffers) read SIGNOFF PASS in the
development run top-final-eco. The outlines are frozen (doc/plan.rst, section "RTL freeze"): the slice is
162.648 x 174.15 um (28,325 um2) and the top 722.412 x 369.09 um (266,635 um2), the final revision in the base's
outlines and with its pins. The RTL changes since the freeze are listed in [doc/release.rst](doc/release.rst), and
every open item in [signoff/pending](signoff/pending).

Each figure names its run, and the runs' records in [runs/](runs/README.rst) name their commits. A release
checkout has no locked limits beside it, so its lock check reads "not applicable"; `signoff lock` in the
development checkout, whose locked limits equal the release commit's, reads LOCK PASS.

| Target | Specification | base | final | Runs |
|---|---|---|---|---|
| Sign-off verdict, slice | SIGNOFF PASS | SIGNOFF PASS, 27 checks, as routed | SIGNOFF PASS, 28 checks, frozen outline and pins held | release-1 (3688838), both |
| Sign-off verdict, top | SIGNOFF PASS | SIGNOFF PASS, 28 checks, as routed | SIGNOFF PASS, 30 checks, frozen outline and pins held, on the engineering change (as routed: hold -5.9 ps at FF, in release-1 too) | release-1; top-final-eco (9ae3b6b), release-1's run of it not finished |
| Accepted vectors at one vector a cycle | 1000 per 1000 | 1000 | 1000 | signoff bench: release-1, both |
| Longest slot, `NUM_CMAC` = 3 | at most 4,096 cycles | 3,081 | 3,549 | signoff bench: release-1, both |
| Slice setup and hold, extracted, 5% OCV, both modes, SS/TT/FF | 0 | setup +3.9 ps (SS), hold +5.5 ps (FF); estimates on the SRAM paths | setup +8.5 ps (SS), hold +6.6 ps (FF); as base | release-1, both |
| Top setup and hold, same conditions | 0 | setup +47.6 ps, hold +8.7 ps; estimates at the slice pins (slice Liberty) | setup +17.9 ps, hold +5.1 ps; as base | release-1; top-final-eco |
| Slice and top detailed routing | 0 violations | 0 and 0 | 0 and 0 | router and sign-off routing check: release-1; release-1 (slice), top-final-eco (top) |
| Slice DRC, LVS, IR drop, power | see doc/plan.rst | drc 0 in 62 of 306 windows, lvs clean, IR drop 0.58% and 49.5 mW (estimates) | drc 0 in 62 of 306 windows, lvs clean, IR drop 0.48% and 52.9 mW (estimates) | release-1, both |
| Top DRC, LVS, IR drop, power | see doc/plan.rst | drc 0 in 541 of 2,701 windows, lvs passes, IR drop 1.16% VDD and 407.6 mW (estimates) | drc 0 in 541 of 2,701 windows, lvs passes, IR drop 1.24% VDD and 435.4 mW (estimates) | release-1; top-final-eco |
| Slice clock slew (TT) and data slew | 60 ps, 320 ps | 40.0 ps; 294.6 ps | 55.6 ps; 287.5 ps | release-1, both |
| Top clock slew and port skew, data slew | 60 ps, 45.5 ps, 320 ps | 42.3 ps, 24.4 ps, 251.1 ps | 38.4 ps, 21.7 ps, data slew passes (electrical, no figure read) | release-1; top-final-eco |
| Slice insertion delay (SS, FF) | reported | 271.0 ps, 167.3 ps | 265.8 ps, 164.2 ps | make check-clock in check-layout: release-1, both |
| Top registers' clock spread (SS, FF) | at most 60 ps | 45.7 ps, 27.5 ps (release-2 as routed: 62.7 ps at SS) | 44.9 ps, 28.8 ps (release-2 as routed: 74.7 ps at SS) | make check-clock, routed and extracted: top-base-spread-eco and top-final-spread-eco (ce07e1a), on release-2's routed tops |
| Slice clock lead over the top's registers (SS) | slice insertion, within 45.5 ps | 255.8 to 260.0 ps against 271.0 ps | 235.8 to 258.3 ps against 265.8 ps | make check-clock: release-1; top-final-eco |
| Slice utilization after scan and placement repair | base 50 to 54%, final at most 56% | 52.6% | 54.9% | make check-layout: release-1, both |
| Top outline and channels | about 2:1, channels at most 10 um | 722.4 x 369.1 um (1.96:1), channels 9.72 and 9.99 um | the same | make check-layout: release-1; top-final-r1 |
| SLVT share | at most 25% of cells | slice 0.9%, top 0.5% | slice 1.0%, top 0.5% | make check-layout: release-1; release-1 (slice), top-final-r1 (top) |
| Slice cells placed (sign-off's count) | about 80,000 base, 84,000 final (corrected plan) | 80,790 | 86,001 | release-1, both |
| RTL line and branch coverage | 90% | slice 99.8%, 99.1%; top 99.8%, 99.3% | slice 99.6%, 99.0%; top 99.7%, 99.2% | signoff coverage: release-1; release-1 (slice), top-final-eco (top) |
| Mutants caught | 26 of 30, 14 of 20 in control | slice 29 of 30, 17 of 20; top 29 of 30, 18 of 20 | slice 29 of 30, 18 of 20; top 29 of 30, 18 of 20 | signoff mutants (doc/verification.rst): release-1; release-1 (slice), top-final-eco (top) |
| Scan shift through every chain of the routed netlists | every chain | 18 of 18, 0 bits wrong | 18 of 18, 0 bits wrong | make scan-shift: release-1; top-final-eco |
| Flat timing across the hierarchy, SS and FF | 0 | PASS: setup +3.9 ps (SS), hold +5.8 ps (FF), both modes | PASS: setup +15.2 ps (SS), hold +5.1 ps (FF), both modes | make flat-timing: release-1; top-final-eco |
| Hand-off views | every view written and read back | READBACK PASS, 21 files | READBACK PASS, 21 files | make handoff: release-1; make handoff REV=final TOP_VARIANT=final_eco (7a61a85) |

Figures marked as estimates rest on the SRAM's typical-only model (2 mW an SRAM, a 10% derate on its arcs) or on
the slice's abstract and Liberty models. The slices' Liberty models read hold at the slice boundary 10 to 16 ps
better than flat timing: out of the slices, each clock-to-output arc follows the slice's late path and keeps the
8 fF output load of the slice's constraints (runs/top-final-route.rst). Flat timing is therefore the check that
decides the boundary.

## Release

Release 1.0 is described in [doc/release.rst](doc/release.rst): its contents, the changes since RTL freeze with
the reason for each, and the open items. Its candidate commit is ce07e1a, which holds the top's RTL mends, the
specification as it now reads and the engineering change that mends the tops' clock spread. `make signoff` of
that commit started at 01:15 on 28 December in release-2's checkout, whose build it keeps where the inputs are
unchanged (run release-3, [runs/release-3.rst](runs/release-3.rst)). Until it reads SIGNOFF PASS at every level
with every check passed, release 1.0 has no commit.

The earlier candidate 3688838 (release-1) holds both top faults. Its run had signed off the base revision and the
final slice, and its build was lost before the final top's change had finished its sign-off.

The release's sign-off runs use the plain bars, not `signoff run --release` ("the release bars; nothing may be
open"), which its scripts do not call. In release-1 a `--release` run of the final slice on the same databases
read SIGNOFF PASS under the release bars (29 checks, its recorded figures all equal). In release-2 a `--release`
run of the base slice read SIGNOFF FAIL: 27 checks passed, and its routing check ended in an error when the
out-of-memory killer stopped its openroad process beside the release, so that check has no verdict. The tops have
not been run under the release bars.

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
