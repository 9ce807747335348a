Runs
====

Each row is a run that decided something. Timing is at the slow corner with 5% derates and the clock
uncertainty; placement rows use ideal clocks and placement parasitics, later rows the propagated tree.
Hold is the worst of the slow and fast corners. Area is the standard-cell area without fill, unless
the die is given. The records named in the last column give the paths, causes and fixes.

========================== ========= ============ ========== ========== ============== ================ ========= ======================= ==================
Run                        Commit    Stage        WNS (ps)   TNS (ps)   Hold (ps)      Overflow         DRC       Area                    Record
========================== ========= ============ ========== ========== ============== ================ ========= ======================= ==================
partition trial            accb254   placed       -5.2       -5.2       +3.6 (ideal)   not run          not run   25,538 cells placed     ecmp_bank_trial
partition routed           6833ea1   GDS          +14.6      0          +12.3          0 over tracks    0         3,438 um2               ecmp_bank_route
partition sign-off         6833ea1   sign-off     +13.1      0          +12.5          0 over tracks    0         3,438 um2               ecmp_bank_signoff
partition grid and ports   08bbdc2   GDS          +2.6       0          +10.7          0 over tracks    0         3,447 um2               ecmp_bank_signoff
partition sign-off 2       36e6f81   sign-off     +2.6       0          +10.7          0 over tracks    0         3,361 um2               ecmp_bank_signoff
partition sign-off 3       a23f6ce   sign-off     +11.0      0          +14.8          0 over tracks    0         3,392 um2               ecmp_bank_signoff
partition, make signoff    1eb6b09   sign-off     +11.0      0          +14.8          0 over tracks    0         3,392 um2               ecmp_bank_signoff
top trial, run 10          b17a420   placed       -131.0     -18,500    +19.8 (ideal)  not run          not run   57,214 cells synth      dory_ecmp_trial
top timing, run r7         7074367   placed       0 (+15.5)  0          +19.8 (ideal)  not run          not run   57,731 cells synth      dory_ecmp_trial
top placed, check run      41ef41d   placed       0 (+18.1)  0          not read       not run          not run   66,625 cells placed     dory_ecmp_trial
top clock tree, run 8      af66797   clock tree   -45.5      -103       +5.2           not run          not run   hold buffers 4.2%       dory_ecmp_cts
top global route, run 8    af66797   global route -641.4     -64,964    -176.0         9,764 tracks     not run   hold buffers 5.9%       dory_ecmp_cts
top, run 11, 1.8:1         c4655c9   global route -40.1 pl.  n/a        n/a            11,781 tracks    not run   n/a                     dory_ecmp_route
top, run 24, 40 um strip   b592d07   route, 8 it. -93.8 tree -8,019     n/a            14,871 tracks    317,496   n/a                     dory_ecmp_route
top, run 26, 50 um strip   54f644e   global route -33.4 tree -1,026     +5.4 tree      3,839 tracks     n/a       n/a                     dory_ecmp_route
top, run 27, rebuilt 26    56e2439   GDS          -210.7     -13,280    -40.1          3,839 tracks     0 router  15,023 um2              dory_ecmp_route
top, run 28, stage taps    82191a4   GDS          -30.3      -10,799    -46.3          2,914 tracks     0 router  15,699 um2              dory_ecmp_route
top, run 29, gate stitch   c6a0fae   route        -193.4 rt. -47,148    -15.0 rt.      4,483 tracks     n/a       n/a                     dory_ecmp_route
top, run 30                c6a0fae   GDS          -26.2      -6,533     +1.4           3,480 tracks     0 router  15,804 um2              dory_ecmp_route
top, make signoff          1eb6b09   sign-off     -14.5      -1,333     +3.0           3,480 tracks     0 DRC     15,804 um2              dory_ecmp_signoff
top, run 32, estimates     7b69aba   sign-off sub -19.0      -19        met            3,361 tracks     0 router  14,871 um2              dory_ecmp_route
top, run 33, port branch   8bc708f   sign-off sub -35.4      -194       +10.8          3,256 tracks     0 router  14,639 um2              dory_ecmp_route
top, run 36, grid          8b7876d   route        -938 rt.   -339,521   +3.1 rt.       4,233 tracks     10,130 rt n/a                     dory_ecmp_route
top, make signoff          0788038   sign-off     -4.3       -4         met            2,656 tracks     0 router  14,451 um2              dory_ecmp_signoff
partition, make signoff 2  0788038   sign-off     +11.0      0          +14.8          0 over tracks    0         3,392 um2               ecmp_bank_signoff
top, run 38, tree stage    193e40f   global route -25.6      n/a        n/a            3,000 tracks     n/a       n/a                     dory_ecmp_route
top, make signoff          193e40f   sign-off     +8.5       0          +3.0           3,000 tracks     not run   n/a                     dory_ecmp_signoff
partition, make signoff 3  193e40f   sign-off     +11.0      0          +14.8          0 over tracks    0         3,392 um2               ecmp_bank_signoff
top, run 41, channel       58bf653   global route -24.0      -125       +10.3          597 tracks       n/a       n/a                     dory_ecmp_route
top, run 43, channel       193e40f   sign-off sub +4.2       n/a        -0.7           718 tracks       0 router  n/a                     dory_ecmp_route
top, run 44, third grid    193e40f   global route -82.0      -9,800     n/a            2,490 tracks     n/a       n/a                     dory_ecmp_route
top, run 45, grid, channel 3c558a2   route        -33.1 rt.  -1,082     +13.6 rt.      473 tracks       0 router  n/a                     dory_ecmp_route
top, run 46                3c558a2   sign-off sub -0.13      -0.13      +13.5          2,427 tracks     0 router  n/a                     dory_ecmp_route
top, make signoff          9f187c5   sign-off     -0.13      -0.13      +13.5          2,427 tracks     0 DRC     14,477 um2              dory_ecmp_signoff
partition, make signoff 4  9f187c5   sign-off     +11.0      0          +14.8          0 over tracks    0         3,392 um2               ecmp_bank_signoff
top, run 48, exact repair  bd322c8   sign-off sub +8.5       0          +13.1          2,427 tracks     0 router  n/a                     dory_ecmp_route
top, make signoff          bd322c8   sign-off     +8.5       0          +13.1          2,427 tracks     0 DRC     14,484 um2              dory_ecmp_signoff
partition, make signoff 5  bd322c8   sign-off     +11.0      0          +14.8          0 over tracks    0         3,392 um2               ecmp_bank_signoff
top, make signoff          b617310   sign-off     +8.5       0          +13.1          2,427 tracks     0 DRC     14,484 um2              dory_ecmp_signoff
partition, make signoff 6  b617310   sign-off     +11.0      0          +14.8          0 over tracks    0         3,392 um2               ecmp_bank_signoff
top, run 51, own grid      f95d3f5   sign-off sub +6.3       0          +11.4          185 tracks       0 router  n/a                     dory_ecmp_route
top, run 52, grid at GRT   b617310   GDS          +12.9 fl.  0          +16.1 fl.      809 tracks       0 router  n/a                     dory_ecmp_route
top, make signoff          da55bd8   sign-off     +6.3       0          +11.4          185 tracks       0 DRC     14,826 um2              dory_ecmp_signoff
partition, make signoff 7  da55bd8   sign-off     +11.0      0          +14.8          0 over tracks    0         3,392 um2               ecmp_bank_signoff
top, make signoff, 1.0     de6b1c0   sign-off     +8.5       0          +13.1          2,427 tracks     0 DRC     14,484 um2              dory_ecmp_signoff
partition, make signoff 8  de6b1c0   sign-off     +11.0      0          +14.8          0 over tracks    0         3,392 um2               ecmp_bank_signoff
top, run 55, budget views  d991f17   GDS          +15.4 rp.  0          +16.1 rp.      1,782 tracks     0 router  n/a                     dory_ecmp_route
top, run 57, views at GRT  d991f17   sign-off sub -4.2       -7.8       +3.8           2,581 tracks     0 router  n/a                     dory_ecmp_route
top, run 59, margin 30     d991f17   sign-off sub +14.4      0          +4.1           2,581 tracks     0 router  n/a                     dory_ecmp_route
top, run 61, grid, trunk   d991f17   route        -132.6 rp. -19,907    +16.1 rp.      519 tracks       n/a       n/a                     dory_ecmp_route
top, make signoff, 1.1     d991f17   sign-off     +14.4      0          +4.1           2,581 tracks     0 DRC     14,478 um2              dory_ecmp_signoff
partition, make signoff 9  d991f17   sign-off     +11.0      0          +14.8          0 over tracks    0         3,392 um2               ecmp_bank_signoff
top, run 62, grid at GRT   2946d37   route        -10.5 rp.  -13        +13.2 rp.      551 tracks       0 router  n/a                     dory_ecmp_route
top, run 63, new current   d991f17   sign-off sub n/a        n/a        n/a            n/a              n/a       767.6 mW, drop 2.11%    dory_ecmp_signoff
top, run 64, whole route   0b7e86e   sign-off sub +20.6      0          +11.5          82 tracks        0 router  n/a                     dory_ecmp_route
top, run 65, target 0.85   0b7e86e   global route n/a        n/a        n/a            98 tracks        n/a       n/a                     dory_ecmp_route
top, run 66, partial       0b7e86e   global route -106.1     n/a        +6.1           6,692 tracks     n/a       n/a                     dory_ecmp_route
top, run 67, lane bands    0b7e86e   global route -24.1      n/a        +8.5           5,060 tracks     n/a       n/a                     dory_ecmp_route
top, make signoff, run 68  27114d6   sign-off     +20.6      0          +11.5          82 tracks        0 DRC     14,496 um2              dory_ecmp_signoff
top, make signoff, 1.2     a581df2   sign-off     +14.4      0          +4.1           2,581 tracks     0 DRC     14,478 um2              dory_ecmp_signoff
partition, make signoff 10 a581df2   sign-off     +11.0      0          +14.8          0 over tracks    0         3,392 um2               ecmp_bank_signoff
top, run 70, mended RTL    44b5e6d   global route n/a        n/a        n/a            57,271 tracks    n/a       n/a                     dory_ecmp_route
top, run 71, local select  44b8dcb   GDS          -74.5 rp.  -2,982     +16.0 rp.      2,224 tracks     0 router  n/a                     dory_ecmp_route
top, run 72, bank 0 count  7fb8310   global route -109.0     -32,277    n/a            4,462 tracks     n/a       n/a                     dory_ecmp_route
top, run 73, 1.2 RTL here  525366f   GDS          +31.5 rp.  0          +16.1 rp.      1,663 tracks     0 router  n/a                     dory_ecmp_route
top, run 74, ECO of 72     df4a84b   GDS          +30.6 rp.  0          +16.1 rp.      base's           0 router  n/a                     dory_ecmp_route
top, make signoff, 1.3     b1c2607   sign-off     +14.4      0          +3.6           2,230 tracks     0 DRC     14,476 um2              dory_ecmp_signoff
partition, make signoff 11 b1c2607   sign-off     +11.0      0          +14.8          0 over tracks    0         3,392 um2               ecmp_bank_signoff
top, run 76, 1.3 vs base   b1c2607   frozen check n/a        n/a        n/a            base's           n/a       448 placement changes   dory_ecmp_route
top, run 77, ECO held      e63c19b   GDS          +30.1 rp.  0          +16.0 rp.      base's           0 router  14,502 um2              dory_ecmp_route
top, make signoff, 1.4     e63c19b   sign-off     +14.4      0          +3.8           2,230 tracks     0 DRC     14,502 um2              dory_ecmp_signoff
partition, make signoff 12 e63c19b   sign-off     +11.0      0          +14.8          0 over tracks    0         3,392 um2               ecmp_bank_signoff
========================== ========= ============ ========== ========== ============== ================ ========= ======================= ==================

Top runs 11, 24 and 26 were made on working trees between the commits named, with the floorplan
settings that their record gives; run 24 was stopped after six detailed-route passes. Run 27 is the
committed state of 56e2439, from synthesis to GDS, and its timing is flat across both levels with
extracted parasitics. Run 28 was made on a working tree that commits a61f6a9 to 82191a4 then
took in, with a hold margin of 6 ps on the routed wires. Run 29 was run 30's tree with the scan
chains stitched gate by gate; it was stopped in the routed repair, and its figures are the routed
design's before repair (rt.). Runs 28 and 30 are flat across both levels with extracted parasitics. The rows named make signoff
are the sign-off command's figures from one run of ``make signoff`` on a clean checkout, whose top
repeated run 30.

Runs 32 and 33 were made on working trees that the commits named then took in (run 32 with a trunk of
twice the wire width, which 8738344 took back), and judged by the sign-off command's slack and
electrical checks alone (sign-off sub) and by the project's flat checks. Run 33 ran without the power
grid of 556111c.

Run 36 was stopped in the routed repair, whose first rounds were undone for the router violations
they left (rt. marks the routed figures before repair). The top of make signoff on 0788038 is run 37;
its sign-off was stopped after the equivalence and gate-level checks failed on a netlist that the scan
restitch had made unequal to the RTL (fixed in 56b9b8d), so no DRC count comes from it.

Runs 38 to 46 and 48 were made on working trees or scratch copies of the stages named in their record;
run 44 is the grid of the partitions' own at global route, run 45 that grid through the routed
repair (rt.). The rows named make signoff on 193e40f, 9f187c5 and bd322c8 are runs 39, 47 and 49; run 39's
sign-off was killed after 23 minutes, for want of memory, so its DRC was not run.

Run 50 is the make signoff of b617310, whose layouts repeat run 49's. Run 51 took the grid of the
partitions' own through the flow on a working tree that f95d3f5 then took in, judged by the sign-off
command's slack and electrical checks; run 52 rebuilt that grid before global route on run 49's
placement and tree (fl. marks the flow's own final figures). Run 53 is the make signoff of da55bd8,
which carried that grid; its drop met the limit, but the project's skew, latency and scan-enable
checks failed, and 27a6f68 took the grid back (route record, run 53). Run 54, the make signoff of
de6b1c0 on which release 1.0 rests, repeats run 50.

The top's run r7 was made on the RTL of commit 7074367 with the constraints of that time, before the
scan inputs were left untimed in mission mode; its worst setup path was functional (+15.5 ps).

Runs 55 to 59 and 61 were made on scratch copies of run 54's stages with the working tree that d991f17
took in (run 61 with the grid of f95d3f5 and the trunk held to its span), and run 62 on a copy of run
60's placement and tree with that grid rebuilt before global route; rp. marks the routed repair's
own last figures, and sign-off sub the sign-off command's slack and electrical checks alone. Run 60 is
the make signoff of d991f17, on which release 1.1 rests; its top repeats run 59.

Runs 63 to 67 were made on scratch copies of run 60's build: run 63 on its layouts unchanged with the
partition limits of e61329f, run 64 on its placement and tree with the flow of 0b7e86e from global
route on, runs 65 to 67 placed anew with that flow and one change each, and stopped after global route
(their overflow is that of the route at the end of the stage). Run 69 is the make signoff of a581df2, on which release 1.2 rests;
its layouts repeat run 60's.

Runs 70 to 74 were made on a new machine, in the main build and scratch copies of its partition. Runs
70 to 72 laid the mended RTL out from the first stage (run 70 stopped in global route, run 72 in
detailed routing), run 73 laid release 1.2's RTL out with the same flow, and run 74 brought run 72's
netlist into run 73's routed database by the ECO of 681187d; their overflow is that after the global
route's repairs, and run 74 keeps its base's global route.
Run 75 is the make signoff of b1c2607, on which release 1.3 rests: its top is the ECO of the mended
netlist into the base that repeats run 69's layout, and its overflow is that base's.
Run 76 is the ECO's frozen check alone, run on run 75's build; run 77 repeated the ECO's route stage
with the base's cells held, on a scratch copy of that build, in the main working tree. Run 78 is the
make signoff of e63c19b, on which release 1.4 rests: its base repeats run 75's, its ECO repeats run 77,
and the top is signed off with the ECO's configuration.
