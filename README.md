# Calicut-MUD

Calicut-MUD is a multi-user MIMO detector for the return link of a multibeam satellite gateway, built in
ASAP7 for a 1.1 GHz core clock. Four beam feeds are aligned into one 96-bit vector a cycle and dealt in
512-vector slots to eight detector slices (`mud_slice`), each with six 256x64 SRAMs. A slice estimates the
4x4 channel and the noise from the slot's pilot preamble, builds a sorted MMSE-QR detector and detects
every data vector by filtering and one-cycle-per-user successive cancellation. The top level
(`calicut_mud`) merges the slices' 6-bit LLRs onto one valid/ready port. Configuration is an AHB-Lite
slave on the 400 MHz fabric clock. The specification is [doc/plan.rst](doc/plan.rst); the ports and
registers are in [doc/interface.rst](doc/interface.rst).

![mud_slice, base revision as signed off: the engineering change on r12, routed in its frozen outline (run slice-base-eco-full)](runs/mud_slice_base_eco_route.png)

The **base revision is signed off at both levels**: its slice and its top each read SIGNOFF PASS in one full
`signoff run --record`. The final revision's slice reads SIGNOFF PASS too; its top is not yet signed off. The RTL and both
outlines are frozen (doc/plan.rst, section "RTL freeze"): the slice is 162.648 x 174.15 um (28,325 um2) and the top
722.412 x 369.09 um (266,635 um2).

The base revision's slice reads **SIGNOFF PASS** (run slice-base-eco-full, 28 checks, runs/slice-base-eco.rst).
Its r12 routed without violations and missed hold by 5.2 ps at FF and clock slew by 0.1 ps. The engineering change
on that routed database (`make eco`, variant `base_eco`) adds 79 hold buffers, splits the slow clock leaf and
routes the whole slice again from its guides: setup +8.5 ps at SS, hold +0.98 ps at FF, clock slew 42.7 ps at TT,
0 routing violations, 0 drc violations, lvs clean, IR drop 0.57%, 49.4 mW. The slice's views for the top are
written from that variant.

The top's r17 reads **SIGNOFF PASS** (run top-base-r17, 29 checks, runs/top-base-route.rst, section "Sign-off of
r17"). r17 is built from synthesis on the views of the slice's engineering change, with its own clock structure
(a spine up the middle channel and along the row channel, the register groups grown below it and balanced leaf by
leaf), the pins gathered at the row channel, an M8/M9 mesh, two-cut M2-to-M7 via stacks, clock leaves split where
their slew passes 50 ps, hold repair on the global route's wires and a 30% slew margin. Its detailed route ends with
0 violations, and in sign-off setup reads +54.7 ps at SS, hold +5.2 ps at FF, port skew 25.1 ps, clock slew
41.4 ps, IR drop 1.16% and drc 0 in its 541 sampled windows. Flat timing passes in both modes and corners, the scan
shift passes all 18 chains, and `make handoff REV=base` delivers and reads back every view (READBACK PASS).

The final revision's slice (the base RTL with `eco/0001-midamble.patch`) is routed in the frozen outline with the
base's pins and reads **SIGNOFF PASS** without an engineering change (run slice-final-r1, 29 checks: setup +8.5 ps,
hold +6.6 ps at FF, clock slew 55.6 ps, IR drop 0.48%, runs/slice-final-route.rst). Its top is being built on those
views (run top-final-r1, runs/top-final-route.rst): its global route has no overflow, setup +19.4 ps and hold
+13.2 ps, and its detailed route had not finished when this was written, so it has no sign-off run yet.
Every open item is listed in [signoff/pending](signoff/pending). The table gives what has been measured so far.

![calicut_mud, base revision r17, routed, with its eight slices as abstracts; the M8/M9 mesh covers most of the top's own area](runs/calicut_mud_base_r17_route.png)

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sign-off verdict, final revision | SIGNOFF PASS at both levels | slice: SIGNOFF PASS (29 checks, frozen outline and pins held); top: global route on the final slice's views (no overflow, setup +19.4 ps, hold +13.2 ps), detailed route not finished, no sign-off run | signoff, slice-final-r1, run on 5af65b8 |
| Sign-off verdict, base revision | SIGNOFF PASS at both levels | slice: SIGNOFF PASS (28 checks); top: SIGNOFF PASS (29 checks; r14: SIGNOFF FAIL) | signoff, slice-base-eco-full, 286c5c2; signoff, top-base-r17 (database of c91c92d, run on 5af65b8) |
| Accepted vectors at one vector a cycle | 1000 per 1000 | 1000 | signoff bench, top, 36a8239 |
| Longest slot, `NUM_CMAC` = 3 | at most 4,096 cycles | 3,081 (base), 3,549 (final) | signoff bench, top, 36a8239; final bench, b630c25 |
| Slice setup slack at placement, SS, 909 ps | no worse than -45 ps (placement goal) | -44.9 ps, 112 endpoints (u_corr squarers); met after the clock tree | slice-base-place-r6, eaf40f2 |
| Top setup slack at placement, SS, functional mode | no worse than -45 ps (placement goal) | +55.8 ps, no violator (planned slice views) | top-base-place-r7, 2441524 |
| Slice setup and hold at sign-off, extracted, 5% OCV, both modes, SS/TT/FF | 0 | setup +8.5 ps at SS; hold +0.98 ps at FF, +6.0 ps at TT, +10.1 ps at SS (met); r12 before the change: hold -5.2 ps at FF | signoff, slice-base-eco-full (variant base_eco of r12), 286c5c2 |
| Top setup and hold at sign-off, extracted, both modes, SS/TT/FF | 0 | setup +54.7 ps at SS; hold +5.2 ps at FF, +9.0 ps at TT, +16.7 ps at SS (met); r16: hold -9.7 ps at FF; r14: setup -62.0 ps, hold -44.9 ps on 341 | signoff, top-base-r17 on the views of slice-base-eco-full, 5af65b8 |
| Slice detailed routing | 0 violations | 0 (router and sign-off's routing check); r12: 0 | signoff, slice-base-eco-full, 286c5c2 |
| Slice DRC, LVS, IR drop, power | see doc/plan.rst | drc 0 violations; lvs clean (0 shorts, 0 of 79,923 nets open); IR drop 0.57% (4.0 mV); 49.4 mW | signoff, slice-base-eco-full, 286c5c2 |
| Slice slew (data 320 ps, clock 60 ps) | 320 ps, 60 ps | data slew met; clock slew 42.7 ps at TT (r12: 60.1 ps) | signoff, slice-base-eco-full, 286c5c2 |
| Slice netlist against RTL | every register equal | equal; 8 of 28,474 points rest on random cycles | signoff rtl, slice-base-r12 |
| Slice insertion delay and skew | reported | 270.3 ps SS / 166.6 ps FF, views and check agree; registers spread 89.6 ps SS, 61.0 ps FF | make check-clock, slice-base-r12 |
| Channel use at global route (top) | no overflow, M4 and M6 under 85% | no overflow (r12 overflowed at 0.60 density) | top-base-r13, becd69c |
| Slice utilization (cells, taps, SRAMs over core, after scan and placement repair) | base near 52% (50 to 54%), final at most 56% | base 52.6% placed, 54.1% routed (information); final 54.9% placed, 56.7% routed (information) | check-layout, slice-base-eco-full and slice-final-r1 |
| Top outline and channels | about 2:1, channels at most 10 um | 722.4 x 369.1 um (1.96:1), channels 9.72 and 9.99 um | 2441524 |
| SLVT share | at most 25% of cells | slice 1.0%, top 0.8% routed | check-layout, slice-base-r12, top-base-r14 |
| Slice cells | about 80,000 base, 84,000 final (corrected plan); about 26,000 (architects' estimate) | 79,706 synthesized, 80,184 placed instances with taps and SRAMs (base) | slice-base-r12, de217f3 |
| All cells | about 649,000 base, 681,000 final (corrected plan); about 217,000 (architects' estimate) | about 649,000 synthesized (8 x 79,706 and 11,626 at the top) | slice-base-r12; signoff, top-base-r14 |
| RTL line and branch coverage | 90% | slice 99.8% and 99.1%, top 99.8% and 99.3% | signoff coverage, 2441524 |
| Mutants caught | 26 of 30, 14 of 20 in control | slice 29 of 30 and 17 of 20, top 29 of 30 and 18 of 20; the survivors proved or argued equivalent (doc/verification.rst) | signoff mutants (--only, 25 Dec), RTL of 2d146d1 |
| Top detailed routing | 0 violations | 0 after iteration 6 (router), and sign-off's routing check passes; lvs passes; r16: 52 faults against the grid's M3 via pads | top-base-r17, c91c92d |
| Top slice clock lead (check_clock_boundary) | slice insertion, within 45.5 ps | pins lead the registers by 252.2 to 259.5 ps against 270.1 ps at SS, 158.1 to 162.9 ps against 166.4 ps at FF (routed, extracted) | make check-clock, top-base-r17, c91c92d |
| Top registers' clock spread (check_clock_boundary) | at most 60 ps | 55.0 ps at SS (511.5 to 566.5 ps), 30.3 ps at FF (routed, extracted); r14: 221.3 ps at SS | make check-clock, top-base-r17, c91c92d |
| Top port skew (sign-off clocks) | at most 45.5 ps | 25.1 ps at SS (16 of 16 clock items pass); r16: 26.5 ps, r14: 90.1 ps | signoff, top-base-r17, 5af65b8 |
| Top clock and data slew (sign-off clocks, electrical) | clock 60 ps, data 320 ps | clock 41.4 ps at TT (u_merge_col0/u_out/spare_valid); data 291.2 ps at SS (u_merge_col1/_224_/B1); r16: clock 78.2 ps at TT on 7 pins, data 344.6 ps at SS on 4 pins | signoff, top-base-r17, 5af65b8 |
| Scan shift through every chain of the routed netlists | every chain | 18 of 18 pass (slices' 16, the top's 16 and 17), 0 bits wrong | make scan-shift, top-base-r17 with slice-base-eco-full (variant base_eco), c91c92d |
| Flat timing across the hierarchy, SS and FF | 0 | FLAT TIMING PASS, both modes and corners: functional setup +8.5 ps at SS, hold +1.0 ps at FF (inside the slices, u_corr/samples), into the slices +43.7 ps and out of them +19.5 ps at FF; scan shift hold +4.6 ps at FF; r16 with slice r12: hold -9.7 ps at FF | make flat-timing, top-base-r17 with slice-base-eco-full, 93018d5 |
| Top DRC, LVS, IR drop, power at sign-off | see doc/plan.rst | drc 0 violations in 541 of 2,701 windows (sampled by the check; r14: 97,359 V6 spacing markers); lvs passes; IR drop 1.16% VDD, 1.09% VSS; 407.6 mW | signoff, top-base-r17, 5af65b8 |
| Hand-off views, base revision | every view written and read back | READBACK PASS, 21 files (GDS, netlists, SPEF, SDC, slice LEF and Liberty); the slice's Liberty reads hold at FF 9.6 ps (into) and 15.5 ps (out) better than flat timing | make handoff REV=base, 5af65b8 |

"Placed instances" counts cells, tap cells and the six SRAMs of one slice; the total is eight slices and
the top. The run records are in [runs/](runs/README.rst), the open items in [signoff/pending](signoff/pending).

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
