==============
Run table
==============

Each row is a flow run of the whole chip that decided something. Slack is the slow-corner setup slack in the
func mode unless noted, with ideal clocks before the clock tree. A record of each run is linked in the last column.

=====  ==========  ============  ========  ========  ========  ========  =====  ============  ====================
Run    Commit      Stage         WNS (ns)  TNS (ns)  Hold(ns)  Overflow  DRC    Area (um2)    Record
=====  ==========  ============  ========  ========  ========  ========  =====  ============  ====================
S1     05cd79e     synthesis     \-        \-        \-        \-        \-     \-            first_synthesis.rst
P1     05cd79e     placement     -15.52    -127.60   -0.08     1.06      \-     1,127,877     placement.rst
P2     (edit)      placement     -5.91     -11.44    -0.12     1.06      \-     1,125,092     placement.rst
P3     2754367     placement     +0.195    0         -0.12     1.06      \-     1,125,092     placement.rst
R1     2754367     routed        +0.361    0         +0.033    0         0      741,068       routed_trial.rst
A      (edit)      sign-off      +0.346    0         -0.993    0         487k   755,630       first_signoff.rst
B      (edit)      sign-off      -1.247    -137.5    +0.05     0         \-     \-            first_signoff.rst
C      96d6d44     sign-off      +0.627    0         +0.010    0         0      700,291       first_signoff.rst
D      63d6f6a     sign-off      +0.627    0         +0.042    0         0      700,290       first_signoff.rst
E      d60b4b5     sign-off      +0.627    0         +0.042    0         0      700,291       first_signoff.rst
F      d825ad3     sign-off      +0.381    0         +0.052    0         \-     710,486       closure_signoff.rst
G      635f9ff     sign-off      +0.377    0         +0.052    0         0      710,548       closure_signoff.rst
H      7fa0e24     sign-off      +0.368    0         +0.052    0         0      710,764       eco_1_1.rst
J1     37d4c33     sign-off      +0.167    0         +0.036    0         0      711,771       release_1_2.rst
J2     685b06f     timing        +0.609    0         +0.050    0         \-     \-            release_1_2.rst
J3     1f2a348     timing        +1.022    0         +0.050    0         \-     \-            release_1_2.rst
K      a36178f     sign-off      +1.012    0         +0.050    0         0      714,828       release_1_2.rst
L      24d90ee     sign-off      +1.012    0         +0.050    0         0      714,828       release_1_2.rst
M      516ee22     routed        +0.676    0         +0.051    0         \-     \-            release_1_3.rst
N      832b20c     sign-off      +0.791    0         +0.051    0         0      708,935       release_1_3.rst
Q      af653c0     sign-off      +0.791    0         +0.051    0         0      709,033       release_1_3.rst
R      21e0d06     sign-off      +0.684    0         +0.051    0         \-     \-            release_1_4.rst
S      707c232     final ECO     +0.684    0         +0.051    0         \-     \-            release_1_4.rst
T      f0fd91d     sign-off      +0.684    0         +0.051    0         0      719,137       release_1_4.rst
U      3d2859e     sign-off      +0.453    0         +0.050    0         0      715,358       release_1_5.rst
V      68c122d     sign-off      +0.453    0         +0.050    0         \-     \-            release_1_5.rst
W      162fb72     sign-off      +0.471    0         +0.050    0         0      714,656       release_1_5.rst
X      8abe109     global route  \-        \-        \-        \-        \-     \-            release_1_6.rst
Y      dab9607     routed        +0.471    0         +0.050    0         \-     \-            release_1_6.rst
Z      d2c90f3     sign-off      +0.487    0         +0.051    0         8      721,690       release_1_6.rst
Z2     db532c2     finish        \-        \-        \-        \-        \-     \-            release_1_6.rst
AA     2824d20     sign-off      +0.487    0         +0.051    0         0      721,690       release_1_6.rst
=====  ==========  ============  ========  ========  ========  ========  =====  ============  ====================

P1 and P2 are timed with the flow's own constraints (test pins free). P2 ran on the constraints being edited
between 05cd79e and f0211e7. P3 is timed with each sign-off mode's constraints.
Overflow is the placer's routing-congestion estimate in the worst 0.5% of tiles for the placement runs and the
global router's overflow for R1. Area is the placed design area including the macros, and for R1 the standard-cell
area that sign-off reports. The DRC column of R1 counts the router's own violations; the kit's DRC deck has not
yet finished on that GDS. R1's hold is the fast-corner hold of the mission modes, and its shift-mode hold missed
by 1.345 ns (runs/routed_trial.rst).

A to E are whole chips from the RTL of commit 2991602, judged by the sign-off command with its own extraction
at every corner. Their slack is the worst of all five modes, hold included (A's hold is the shift mode's, at the
slow corner), and their DRC column counts the markers that sign-off counted in the kit's deck. A and B ran on
development builds between commits, B without drc. E is ``make signoff`` in a fresh clone, the first run with
SIGNOFF PASS. Area is sign-off's standard-cell area.

F and G are the chip at the derived die of 2,378.53 um with the changed rejoin rule, each a fresh clone beside the
project's checkout. F failed sign-off's clocks and electrical checks on seven pins and was stopped in its DRC,
and G adds the final ECO stage that fixed them. G is release 1.0 (runs/release_1_0.rst).

H is release 1.1: release 1.0's final database, rebuilt in a fresh clone beside the project's checkout with run
G's digest, and the functional ECO of ``eco/eco.mk`` on it (the ECO tools are in commit 5655d2f). Its ECO
database of commit 2d4d7fa failed
sign-off's electrical check on one net over its fanout and was stopped, and the database of commit cf6b000,
judged at commit 7fa0e24, is release 1.1 (runs/eco_1_1.rst).

J1 to K are release 1.2, the copy gates and the new flow, rebuilt from the RTL. J1 is the first layout, judged
by a whole sign-off run without the views, which its name clash between a lift cell and its net stopped in
the netlist checks. J2 and J3 were judged by sign-off's parasitics, slack, clocks and electrical checks only.
K is ``make signoff`` in a fresh clone beside the project's checkout. L repeated it in a new fresh clone
at commit 24d90ee, with run K's views, picture and recorded figures, and its clone holds the release run of
release 1.2 (runs/release_1_2.rst).

R, S and T are release 1.4, the short malformed entry mended, rebuilt from the RTL in fresh clones beside the
project's checkout. R built the chip and its views at commit 21e0d06 and was judged at commit a444c6d. Its
sign-off failed the electrical check on one buffer's load and was stopped in its DRC. S is the same clone at
commit 707c232, whose final ECO stage sizes up that buffer, with the stages after it and the views. Its slack
is that of its final ECO stage, since its sign-off was ended in the DRC, with every check that had ended passed,
when its machine was shut down. T is a fresh clone at commit f0fd91d on a new machine, which rebuilt the chip from
the RTL, with views byte for byte equal to run S's, and ran the whole sign-off.

U, V and W are release 1.5, the voter events carried in the request FIFO, rebuilt from the RTL in fresh clones
beside the project's checkout. U built the chip at commit 3d2859e, stopped in its final ECO stage on a gate near
its slew limit, and went on from that stage at commit f619924. Its sign-off failed crossings and record, and its
own scan check failed one chain's longest hop. V rebuilt U's layout byte for byte at commit 68c122d, and its
sign-off was stopped in the DRC, every check that had ended having passed. W is a fresh clone at commit 162fb72,
whose stitcher lays each chain again between its own scan pins, and ran the whole sign-off.

X to AA are release 1.6 (issue 34). X stopped in global routing on a gate with no free site for its antenna
diode within 20 um. Y rebuilt release 1.5's commit at 6 threads as the bad input of the strict antenna check;
its slack is the flow's own after the second ECO round. Z is the layout with the block antenna diodes; its DRC
column counts sign-off's 8 NW.b markers. Z2 is run Z's routed database through the new finish stage only. AA
is a fresh clone at commit 2824d20 whose layout equals run Z2's byte for byte; its ``make signoff`` at commit
4334b76 signs off release 1.6, and the release run on its database failed only its record check.

