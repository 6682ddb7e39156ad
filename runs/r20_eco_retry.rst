r20: the eco stage's retry after DRT-1231
=========================================

How the run was made
--------------------

One command, ``make signoff NUM_CORES=14 SIGNOFF_JOBS=8 OWN_JOBS=4 SIGNOFF_ARGS=--record``, started in a clean
clone of commit 0784a66 with ``build/`` linked to an empty folder, on a machine newly set up for this session.
Before the eco stage began, the clone was fast-forwarded to commit b5e407a, which changes only
``flow/route_eco.tcl`` (the retry after DRT-1231) and the README; the stages before it have the same inputs at both
commits, and the eco stage read the script of b5e407a. Nothing else ran beside it except CI on a second clone
during synthesis and placement.

Stages to detailed routing
--------------------------

The figures repeat r19's (fixed thread count): 129,649 placed cells, 2,539 hold buffers at global routing, no
violation after detailed routing, total wire length 1,287,621 um. This machine is slower than r19's: global
routing took 70.7 min (r19: about 47), detailed routing 1 h 53 min (r19: 49 min 55 s) at 20.3 GB peak, and the
command reached the eco stage 4 h 9 min after it started (r19: 2 h 10 min).

The eco stage
-------------

The repair repeated r19's lines: before it, setup -3.2 ps and hold -11.7 ps on the flow's extraction; 34 buffers
on 35 slew nets, setup +6.5 ps, 243 hold buffers, hold +8.0 ps; 465 cells new, moved or resized and 928 nets to
route again. The detailed router then ran as follows (``5_4_route_eco.log``):

.. list-table::
   :header-rows: 1

   * - Attempt
     - Pin access
     - Iterations
     - Stop
   * - 1
     - 15 min 56 s
     - stopped in iteration 0
     - DRT-1231 at ``u_decision.u_nbr.g_line_slot[1].g_segment[5].column_value[1][7]`` D (net ``net12741``)
   * - 2, after that net's wires were removed
     - 17 min 45 s
     - iteration 0 left 1,857 violations (5 min 49 s), iteration 1 776 (5 min 19 s)
     - DRT-1231 in iteration 2 at ``u_chain.tap_data[166]`` D (net ``net18527``)
   * - 3, after that net's wires were removed
     - 15 min 8 s
     - iteration 0 left 1,945 violations (4 min 55 s), iteration 1 865 (4 min 43 s), iteration 2 825 (49 s)
     - DRT-0206 (checkConnectivity error) in iteration 3: nets ``_049175_`` and ``_048340_`` with a pin not
       visited; the stage failed, as it does on any stop other than DRT-1231

The first retry cleared the first pin, so removing the named net's wires works as the stage expects; each retry
costs a new pin access pass of some 17 minutes on this machine. The memory at the start of the iterations grew
from 8.8 GB (attempt 1) to 11.1 GB (attempt 2), and the peak reached 22.1 GB.

The first named register was read on the globally routed database that the stage now writes
(``5_4_route_eco_groute.odb``): it is an original scan register (SDFHx1) that the repair did not change, and none
of the cells within 2 um of it was new, moved or resized (its neighbours are original registers, OAI22 gates and
placement buffers). Its data net kept its routed wire into this stage. Why pin access in the eco session finds no
access point for such a pin, when the route stage found one, was not established; the wires that the session
loads, the pin's own net's included, are the difference between the two sessions, which is a guess that no run
tested.

Next step
---------

The DRT-0206 stop says that the router's incremental route over kept wires is itself fragile on this block, so
the pin-access pass below may not be enough; the other choice is to remove every signal wire at once and route
from global routes (the stage's last resort, not reached here), at the cost of a full detailed route, about two
hours on this machine.

Find every such pin in one pass instead of one a retry: run the router's pin access alone (``pin_access``) after
global routing, list the signal pins without an access point from the database (an instance pin's preferred access points are
readable in Tcl: the call exists on this machine's OpenROAD, checked on a one-cell database), remove their nets' wires, route
them globally and run one detailed route. Not written or tried.

What went unchecked
-------------------

The eco stage failed at 5 h 41 min into the command; no final database, GDS, sign-off, views or own checks came
of r20, and the README's figures stay those of r18. Whether the two nets of the DRT-0206 stop were among those
whose wires the stage removed was not checked.
