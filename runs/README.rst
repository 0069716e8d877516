..  ---------------------------------------------------------------------------
..  README.rst    table of flow runs
..  ---------------------------------------------------------------------------

==========
Flow runs
==========

Every run that decided something is listed below, failed ones too. Slack is
in ps, setup at the SS corner and hold at the FF corner, in ``func``. Cells
count placed standard cells without taps, fill and macros (synthesis rows
include the macros). The records
of the runs are in this folder.

=====  =======  ============  ==============  ======  ======  ======  ========  =====  ==========  ===================
Run    Commit   Stage         LANES / change  WNS     TNS     Hold    Overflow  DRC    Cells       Record
=====  =======  ============  ==============  ======  ======  ======  ========  =====  ==========  ===================
s01    70b27f2  synthesis     4, first RTL    --      --      --      --        --     56,460      sizing.rst
p01    70b27f2  placement     4, first RTL    -18.4   -138.1  +11.5   not read  --     73,257      first_placement.rst
c01    70b27f2  trial tree    4, first RTL    -195.9  -13082  -791.6  --        --     --          first_placement.rst
s02    2358c6a  synthesis     4, gated store  --      --      --      --        --     45,770      sizing.rst
s03    2358c6a  synthesis     3, gated store  --      --      --      --        --     35,163      sizing.rst
p02    2358c6a  placement     3, gated store  +25.6   0       +9.0    --        --     44,150      sizing.rst
p03    2358c6a  placement     4, gated store  +87.3   0       +11.6   0         --     58,682      first_placement.rst
c02    2358c6a  trial tree    4, gated store  -189.4  -9250   -722.9  --        --     --          first_placement.rst
sc01   894b35e  scan sim      4, scan fix     --      --      --      --        --     --          scan.rst
p04    5cc053e  placement     4, scan fix     +87.3   0       +11.6   0         --     58,666      clock_tree.rst
b01    --       placement     4, lane bands   --      --      --      diverged  --     --          clock_tree.rst
c03    --       clock tree    4, hub trunk    +25.4   0       +9.6    --        --     69,355      clock_tree.rst
c04    efbbd9f  clock tree    4, split lanes  +16.8   0       +8.6    --        --     68,978      clock_tree.rst
c05    efbbd9f  clock tree    4, split lanes  +16.8   0       +8.6    --        --     68,978      clock_tree.rst
r01    8fa1c9e  route, GDS    4, first route  +11.6   0       -51.7   0         0      69,831      route.rst
sc02   8fa1c9e  scan sim      4, routed       --      --      --      --        --     --          scan.rst
so01   b201386  sign-off      4, whole run    +11.6   0       -51.7   --        pass   --          signoff.rst
so02   8997ca5  sign-off      4, whole run    +11.6   0       -51.7   --        pass   --          signoff.rst
p05    f496734  placement     4, outline      +8.6    0       +11.7   --        --     59,013      clock_tree.rst
c06    --       clock tree    4, hub, new RC  --      --      --      --        --     --          clock_tree.rst
sc03   f496734  scan order    4, placed       --      --      --      --        --     --          scan.rst
sc05   f496734  scan order    4, hub tree     --      --      --      --        --     --          scan.rst
sc06   b38e13e  scan order    4, region tree  --      --      --      --        --     --          scan.rst
c07    d913212  clock tree    4, regions      -13.1   -375.1  +11.8   --        --     63,550      clock_tree.rst
r02    c0da22c  route, GDS    4, regions      -392.2  -13439  -17.5   0         0      71,817      route.rst
sc07   d265b1b  scan sim      4, routed r02   --      --      --      --        --     --          scan.rst
so03   d265b1b  sign-off      4, whole run    -392.2  -13439  -17.5   --        --     --          signoff.rst
r03    9685ff1  route, GDS    4, func hold    -17.3   -35.8   -22.6   0         0      68,011      route.rst
so04   285cae8  sign-off      4, whole run    -17.3   -35.8   -22.6   --        pass   --          signoff.rst
r04    02a6d20  post-route    4, reroute all  -28.2   -80.3   -6.9    0         fails  69,490      route.rst
f01    --       fix           4, kept wires   --      --      --      0         crash  --          route.rst
f02    --       fix           4, split all    -154.7  -1526   -93.9   0         --     69,820      route.rst
f04    cc25fec  fix           4, margins 8/6  -11.4   -20.8   -5.6    0         fails  69,807      route.rst
so05   cc25fec  sign-off      4, whole run    -11.4   -20.8   -5.6    --        fail   --          signoff.rst
f05    cc25fec  fix           4, big margins  +23.0   0       -16.9   0         --     70,006      route.rst
d01    --       trial route   4, from DEF     --      --      --      0         pass   --          route.rst
d02    --       trial route   4, one session  --      --      --      0         pass   --          route.rst
f06    --       fix           4, DEF reroute  +23.3   0       -17.8   0         fails  70,006      route.rst
e1     --       trial route   4, from DEF     --      --      --      --        --     70,006      route.rst
r05    a58b292  post-route    4, kept wires   -25.0   -63.8   -2.2    0         pass   69,485      route.rst
f07    ce6ab7a  fix           4, kept wires   +23.0   0       -7.6    0         --     69,589      route.rst
f08    ff1cf19  fix, pass 2   4, no splits    --      --      --      0         stuck  --          route.rst
f09    4a42fb6  fix, pass 2   4, with retry   --      --      --      0         stuck  --          route.rst
so06   0e20d23  sign-off      4, on f07       +25.2   0       -7.6    --        pass   69,589      signoff.rst
e01    0e20d23  ECO           4, on f07       --      --      --      0         stuck  --          eco.rst
f10    --       fix, pass 2   4, near nets    --      --      --      0         stuck  --          route.rst
e02    --       ECO           4, near nets    --      --      --      0         --     --          eco.rst
f11    --       fix, pass 2   4, new guides   --      --      --      0         stuck  --          route.rst
e03    --       ECO           4, new guides   --      --      --      0         --     --          eco.rst
f12    43c368f  fix, pass 2   4, all nets     +9.9    0       -14.6   0         0      69,633      route.rst
e04    43c368f  ECO           4, all nets     +7.5    0       -7.1    0         0      69,660      eco.rst
f13    43c368f  fix, pass 3   4, kept wires   +16.9   0       +7.3    0         0      69,865      route.rst
so07   43c368f  sign-off      4, on f13       +14.8   0       +7.3    --        pass   69,865      signoff.rst
f14    db2db03  fix, pass 3   4, far buffers  +17.2   0       +0.7    0         0      69,859      route.rst
so08   a2309d7  sign-off      4, on f14       +16.8   0       +0.7    --        pass   69,859      signoff.rst
so09   67065b2  sign-off      4, on f14       +16.8   0       +0.7    --        pass   69,859      signoff.rst
e05    3cdcc6e  ECO           4, on f14       +19.6   0       +6.1    0         0      69,896      eco.rst
soe01  3cdcc6e  ECO sign-off  4, on e05       --      --      --      --        --     69,896      eco.rst
soe02  19758ed  ECO sign-off  4, on e05       --      --      --      --        pass   69,896      eco.rst
e06    --       ECO           4, slew repair  +19.7   0       +5.9    0         0      69,975      eco.rst
e07    0078702  ECO           4, two passes   +19.7   0       +6.1    0         0      70,070      eco.rst
cl01   d34b759  clean flow    4, to post-rt   --      --      --      0         0      68,011      route.rst
e08    a30c28c  ECO           4, third pass   +19.7   0       +6.1    0         0      70,071      eco.rst
soe03  a30c28c  ECO sign-off  4, on e08       --      --      --      --        pass   70,071      eco.rst
cl02   c512185  clean flow    4, post-route   --      --      --      0         712    --          route.rst
rel01  3fef299  release       4, on f14       +16.8   0       +0.7    --        pass   69,859      signoff.rst
rel02  3fef299  release       4, on e08       +15.8   0       +6.1    --        pass   70,071      signoff.rst
tr01   a5b4e6e  trial fix3    4, chains 340   -9.7    -239.2  +8.1    --        --     --          clock_tree.rst
tr02   a5b4e6e  trial fix3    4, chains 345   -9.7    -239.2  +8.1    --        --     --          clock_tree.rst
tr03   4a12898  trial fix4    4, setup-bound  +19.4   0       +8.4    --        --     --          clock_tree.rst
cl03   fbdee31  clean flow    4, post-route   -40.2   -138.0  -0.1    0         0      69,473      route.rst
cl03   3a952b0  clean flow    4, fix          +20.4   0       -1.0    0         0      69,831      route.rst
cl03   3a952b0  clean flow    4, fix2         +16.4   0       +0.3    0         0      69,875      route.rst
cl03   3a952b0  clean flow    4, fix3, final  +15.9   0       +4.1    0         0      70,031      route.rst
soc01  3a952b0  sign-off      4, on cl03      +23.4   0       +4.1    --        pass   70,031      route.rst
soce1  3a952b0  ECO sign-off  4, on cl03      +20.9   0       +6.1    --        pass   70,220      eco.rst
mx01   ae0f3e3  mutants       4, extra bench  --      --      --      --        --     --          README
soc02  c35dc0b  sign-off      4, on cl03      +23.4   0       +4.1    --        pass   70,031      eco.rst
cl03b  c35dc0b  ECO           4, on cl03      --      --      --      --        --     --          eco.rst
tr04   d1de7fe  trial slew    4, on cl04 rt   --      --      --      --        --     --          eco.rst
cl04   34fd2f0  clean flow    4, route        -42.3   -167.8  -28.2   0         0      68,011      route.rst
cl04   34fd2f0  clean flow    4, post-route   -43.8   -158.6  -29.7   0         0      69,503      route.rst
cl04   34fd2f0  clean flow    4, fix          +8.5    0       -3.0    0         0      69,875      route.rst
cl04   34fd2f0  clean flow    4, fix2         +9.9    0       +4.2    0         0      69,905      route.rst
cl04   34fd2f0  clean flow    4, fix3         --      --      --      0         113    --          route.rst
tr05   d1de7fe  trial ECO     4, cl04 fix2    --      --      --      0         252    --          eco.rst
tr06   --       trial route   4, fix3 fresh   --      --      --      0         0      --          route.rst
tr07   fd86f10  trial route   4, fallback     --      --      --      0         0      --          route.rst
cl04b  fd86f10  clean flow    4, post-route   -43.8   -158.6  -29.7   0         0      69,503      route.rst
cl04b  fd86f10  clean flow    4, fix          +8.5    0       -3.0    0         0      69,875      route.rst
cl04b  fd86f10  clean flow    4, fix2         +9.9    0       +4.2    0         0      69,905      route.rst
cl04b  fd86f10  clean flow    4, fix3, final  +27.7   0       -9.3    0         0      70,040      route.rst
cl05   63a8134  clean flow    4, route        -42.3   -167.8  -28.2   0         0      68,011      route.rst
cl05   63a8134  clean flow    4, post-route   -51.6   -203.9  -14.2   0         0      69,486      route.rst
cl05   63a8134  clean flow    4, fix          -1.7    -1.7    -46.4   0         0      69,861      route.rst
cl05   63a8134  clean flow    4, fix2         +9.7    0       -14.1   0         0      69,936      route.rst
cl05   63a8134  clean flow    4, fix3         +26.0   0       -3.7    0         0      70,122      route.rst
cl06   9751f2a  clean flow    4, post-route   -51.6   -203.9  -14.2   0         0      69,486      route.rst
cl06   9751f2a  clean flow    4, fix          -1.7    -1.7    -46.4   0         0      69,861      route.rst
cl06   9751f2a  clean flow    4, fix2         +9.7    0       -14.1   0         0      69,936      route.rst
cl06   9751f2a  clean flow    4, fix3         +22.3   0       +8.1    0         0      70,122      route.rst
cl06   9751f2a  clean flow    4, fix4, final  +21.3   0       +8.1    0         0      70,131      route.rst
soc03  9751f2a  sign-off      4, on cl06      +24.8   0       +8.1    --        pass   70,131      route.rst
soc04  7e49cfe  sign-off      4, on cl06      +24.8   0       +8.1    --        pass   70,131      route.rst
soc05  02492a0  sign-off      4, on cl06      +24.8   0       +8.1    --        pass   70,131      eco.rst
cl07   02492a0  ECO           4, on cl06      +23.1   0       +6.0    0         0      70,327      eco.rst
soce2  02492a0  ECO sign-off  4, on cl07      +26.0   0       +6.0    --        fail   70,327      eco.rst
cl07b  72636a7  ECO           4, fifth pass   +23.1   0       +5.6    0         0      70,328      eco.rst
soc06  72636a7  sign-off      4, on cl06      +24.8   0       +8.1    --        pass   70,131      eco.rst
soce3  72636a7  ECO sign-off  4, on cl07b     +27.9   0       +5.6    --        pass   70,328      eco.rst
rel03  58e7576  release       4, on cl06      +24.8   0       +8.1    --        pass   70,131      eco.rst
rel04  58e7576  release       4, on cl07b     +27.9   0       +5.6    --        pass   70,328      eco.rst
cl08   547fded  clean flow    4, empty build  +13.8   0       +8.2    0         0      70,100      route.rst
soc07  ffda99c  sign-off      4, on cl08      +19.2   0       +8.2    --        fail   70,100      route.rst
cl08b  ffda99c  ECO           4, on cl08      +13.8   0       +6.1    0         0      70,324      eco.rst
soce4  ffda99c  ECO sign-off  4, on cl08b     +19.8   0       +6.1    --        fail   70,324      eco.rst
tr06   9642e48  trial fix4    4, cl08's fix3  +13.6   0       +6.1    0         0      70,145      route.rst
cl09   8f790ba  clean flow    4, stopped      +14.6   0       -11.3   0         0      70,171      route.rst
tr07   fed5d80  trial fix3    4, stopped      --      --      --      --        --     --          route.rst
tr08   d539f84  trial route   4, cl09's fix2  --      --      --      0         0      --          route.rst
cl10   4a2fb65  clean flow    4, whole run    +10.2   0       +7.2    0         0      70,585      cl10/signoff_excerpt.txt
soc08  4a2fb65  sign-off      4, on cl10      +10.2   0       +7.2    --        fail   70,585      cl10/signoff_excerpt.txt
soce5  4a2fb65  ECO sign-off  4, on cl10      +14.9   0       +6.0    --        fail   70,747      cl10/signoff_excerpt.txt
=====  =======  ============  ==============  ======  ======  ======  ========  =====  ==========  ===================

c03 ran an earlier version of ``flow/cts.tcl`` on p03 and b01 a region script
that was not kept. c05 is the tree of the main build that r01 routed, the
same script as c04 on the same placement, with the same figures. The DRC
column gives the router's count for r01 and the kit deck's verdict for the
sign-off runs. sc02 flushed all eight chains of the routed netlist with no
mismatch, with the resets released and with both held low. r03 routed the same tree with the
route stage of commit 9685ff1 and was finished the same way, and scan-sim
passed on it too. p05 is the
placement of the frozen outline, 309.74 x 194.94 um. c06 was stopped in its
balance, and its figures are the branch spans of clock_tree.rst section 5.
r02 was finished and streamed without its post-route repair, which stopped
in the router (route.rst, section 4), so its slack is the extracted slack of
the final timing and of so03. r04, f02, f04 and f05 give the stages' own
timing on their extraction; "fails" in the DRC column of r04 and f04 is the
``routing`` check of sign-off (route.rst, section 6). f04 ran the fix
stage of commit cc25fec with the margins of 8 ps setup and 6 ps hold and
the 2% hold cap that it had before that commit raised them. f01 and f02 ran
versions of the fix stage that were not committed, and f06 the patch kept
in ``runs/trials/``. d01 routed r03's design
again from its DEF in a fresh session and d02 in the same session, both
without edits (``runs/trials/``); their DRC column is the ``routing`` check
of sign-off. e1 routed f06's design from DEF for two
iterations only, to count its patches (route.rst, section 7). r05 is the
post-route stage that reads the route's extraction from its own session,
routes only the nets it changed and writes its database before extracting;
its DRC column is the ``routing`` check of sign-off. f08 and f09 were
stopped with one short left in their detailed route ("stuck"), f10 and
f11 in their retries (route.rst, section 8), and e02 and e03 were stopped
with them. f12 and e04 routed every net again; their DRC column is the
router's count, and the hold of e04 and e05 is at the tapeout's 10 ps
uncertainty. soe01 and soe02 are sign-off runs of
``signoff/pme_eco.toml`` on e05 (eco.rst, section 8), whose DRC column is
the kit deck's verdict. e06 ran a first version of the transition repair
that was not committed, e07 the committed one with two passes, and e08
the third pass on e07's second (eco.rst, sections 9 and 10); their hold
is at the tapeout's 10 ps uncertainty and their figures are the ECO's own
timing of the finished database. cl01 is the flow of a clean checkout
from synthesis, stopped in the post-route stage's detailed route
(route.rst, section 9); cl02 is its post-route stage again with the
retry's name lookup mended, whose route stood at 712 violations after 20
iterations and had not ended when recorded. soe03 is the sign-off run of e08 (eco.rst,
section 11). rel01 and rel02 are the ``--release`` runs of both
configurations on f14 and e08 (signoff.rst, section 12). tr01 and tr02
ran the third fix pass of commit a5b4e6e on f12's database up to its
route, with the delay chains shortened to 340 and 345 ps; tr03 shortened
them as far as the setup slack into their sinks allowed, on f14's third
pass, without a route and with a script that was not committed (clock_tree.rst, section 6). The cl03 rows are the
clean checkout's stages, each with its own timing, and the last the final
stage's (route.rst, section 10). soc01 passed; soce1 failed its
``electrical`` check on five pins over 100 ps (eco.rst, section 12). mx01
ran ``--only lock,design,bench,coverage,mutants`` with the extra bench and
caught 30 of 30 mutants. soc02 is the base's sign-off run of cl03b,
recorded, and cl03b its ECO, ended in its second pass by the machine's
shutdown (eco.rst, section 12). tr04 is the dry trial of the repair on the
routed wire, on cl04's route-stage database (eco.rst, section 13). The
cl04 rows are the stages of the clean checkout on the new machine, each
with its own timing (the route's at its global route, before its repair);
its third fix pass failed on 113 violations and wrote no database
(route.rst, section 11). tr05 ran the ECO of commit d1de7fe on cl04's
second fix pass, whose first pass failed its route on 252 violations
(eco.rst, section 14); tr06 routed the third fix pass's legalised placement
in a fresh session with a script that was not committed, and ended clean
(route.rst, section 11). tr07 ran the committed fallback of commit fd86f10
on the same placement through a test script that was not committed, and
cl04b is the clean checkout's flow again from the post-route stage on that
commit; its third pass fell back to the route of every net in a session of its
own, which routed clean and left hold at FF at -9.3 ps, so no sign-off run
was made on it (route.rst, section 11). The machine was replaced again
before its figures could be signed off or its reports kept. cl05 is the
clean checkout of commit 63a8134 on the third machine, with the fourth
fix pass (route.rst, section 12); the end of its session stopped it in
the fourth pass. cl06 continues that checkout with commit 9751f2a, whose
failed route of changes is routed again in a session of its own
(route.rst, section 13). soc05 is the base's sign-off run of cl07, the
same checkout pulled to commit 02492a0, whose ECO (cl07) then ran its four
passes through; its sign-off run soce2 failed its ``electrical`` check on
two pins over 100 ps (eco.rst, section 16). cl07b is the same checkout
at commit 72636a7, whose fifth ECO pass mended both; its ``make signoff``
gave soc06 on the base and soce3 on the tapeout database, both passing
and recorded; rel03 and rel04 are the release runs of both
configurations on the same databases, which passed. cl08 is a clean
checkout of commit 547fded on the fourth machine, built from an empty
build folder in one sitting (route.rst, section 14); its detailed route
differs from cl05's, and its base's sign-off run soc07 failed
``electrical`` on two pins over 150 ps and ``clocks`` on the port skew of
``clk``. cl08b is the ECO of the same ``make signoff`` on that base; its
sign-off run soce4 failed ``routing`` and ``drc`` on the clock net that the
fifth pass widened (eco.rst, section 17). tr06 is a trial of the fix
passes' transition repair on the extraction: the fourth pass run again on
a copy of cl08's third pass's database (route.rst, section 15). cl09 is
a clean checkout of commit 8f790ba from an empty build folder, stopped by
the kernel for want of memory in its third fix pass; its row gives the
second fix pass's own figures (route.rst, section 16). tr07 ran the
third fix pass of commit fed5d80 on a copy of cl09's second pass, and was
stopped in its route, before it wrote a database; tr08 routed cl09's
slow clock net ``clk_free_5_net`` again alone, beside every other wire
kept, which took its wire delay from 36.3 to 14.5 ps (same section). sc07 flushed all eight chains of r02 with
their 341 lock-up latches and no mismatch, with the resets released and
with both held low.
