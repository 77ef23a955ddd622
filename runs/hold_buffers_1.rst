========================================================
Run hold_buffers_1: hold buffers of release 1.0 by class
========================================================

Release 1.0 (commit 15a1c46) places 13,103 hold buffers among its 153,275 cells. This run sorts them by the
pin that each chain pads, so that later layout changes can be judged against the same table.

What was run
============

``make hold-buffers`` at commit fd0706a, on the databases of the release 1.0 build (sources at 15a1c46,
signed off by signoff_release_1), read in place through ``HOLD_FLOW`` and ``HOLD_ACTIVITY``:

.. code-block:: text

   make hold-buffers BUILD=B HOLD_FLOW=R/flow HOLD_ACTIVITY=R/power
   make hold-buffers BUILD=B HOLD_FLOW=R/flow HOLD_STAGE=10_cts
   make hold-buffers BUILD=B HOLD_FLOW=R/flow HOLD_STAGE=11_route_global

Here ``R`` is the release build folder and ``B`` a build folder of this run. The router ran
``flow/hold_buffers.tcl`` on four threads. The final database ``12_route_eco`` was timed in the functional
mode at the fast corner with its extracted fast SPEF, ``10_cts`` with placement estimates and
``11_route_global`` with estimates from its global routes. The power of the buffers was read at the typical
corner with the typical SPEF and the pin activity of the three loads that made the release's power report.
Each chain table took 10 to 16 s in the router and the power of the three loads 32 to 36 s, so the whole
target on the final database takes about 50 s.

The check printed ``hold buffers: PASS`` for each stage, and each of its three faulty copies of the chain
table failed it:

.. code-block:: text

   hold buffers: FAIL: .../faults/hold_buffers/class.tsv line 2: unknown class 'unknown'
   hold buffers: FAIL: .../faults/hold_buffers/pin.tsv line 2: no padded pin
   hold buffers: FAIL: .../faults/hold_buffers/column.tsv: missing columns shared

Results
=======

A chain is a hold buffer that no hold buffer drives, together with every hold buffer behind it. The 13,103
buffers of the final layout form 10,921 chains, 9,139 of them a single buffer. The table below counts them by
the pin that each chain pads, with the shares of the placed cells and of the 22,818.2 um2 of standard cells.

================ ====== ======= ======== ======== =======
Class            Chains Buffers Area um2 Of cells Of area
================ ====== ======= ======== ======== =======
Scan input (SI)  9,118  10,610  834.9    6.92%    3.66%
Functional D     1,127  1,255   96.4     0.82%    0.42%
Memory input     366    722     59.6     0.47%    0.26%
Output port      0      0       0.0      0.00%    0.00%
Other logic      310    516     43.9     0.34%    0.19%
Total            10,921 13,103  1,034.9  8.55%    4.54%
================ ====== ======= ======== ======== =======

The first count was about 10,600 buffers before scan inputs, 1,270 before functional D pins and 1,200
others. The first two are confirmed at 10,610 and 1,255; the others are 722 before memory inputs and 516
before other logic, 1,238 in all. The buffers are 10,372 BUFx2 RVT, 2,729 BUFx4 RVT and 2 BUFx2 LVT.

The table below follows the count through the stages that repair hold. Hold repair of the clock tree stage
placed 10,183 buffers and that of the global route 2,918 more (1,925 before scan inputs and 842 before
functional D pins, two thirds of the final D count). The timing ECO added 2 of its own.

=============== ======= ===== ====== ===== ======= ===========
Stage           SI      D     Memory Other Total   Of cells
=============== ======= ===== ====== ===== ======= ===========
10_cts          8,685   413   622    463   10,183  6.77%
11_route_global 10,610  1,255 720    516   13,101  8.55%
12_route_eco    10,610  1,255 722    516   13,103  8.55%
=============== ======= ===== ====== ===== ======= ===========

The scan input chains split as below by the clocks of the flop that launches into the chain and the flop
whose SI pin it pads. Fifteen chains start at the scan input ports and have no launching flop.

=============================== ====== =======
Clocks of the two flops         Chains Buffers
=============================== ====== =======
Same leaf clock net             87     87
Same clock gate, other leaf     98     98
Different clock gates           8,918  10,373
No launching flop               15     52
=============================== ====== =======

Of the 8,918 chains between different gates, 74 have an ungated flop on one side. The clock arrives at the
capturing flop between 15.5 ps earlier and 14.7 ps later than at the launching one (mean of early and late
arrival at FF, capture minus launch), with a mean of +0.7 ps:

.. code-block:: text

     from     to  chains  buffers
      -20    -15       1        1
      -15    -10      19       19
      -10     -5     522      536
       -5      0    3158     3365
        0      5    4365     5019
        5     10     983     1482
       10     15      55      136

The buffers' power at the three loads is given below against the standard-cell power of the same session.
Those totals equal the group sums of the release's power reports at every load (25.879, 10.776 and
1.994 mW).

======== ======== ========== ===== ======= ======= ======= =======
Load     Cells mW Buffers mW Share SI mW   D mW    Mem. mW Other mW
======== ======== ========== ===== ======= ======= ======= =======
Full     25.879   0.3643     1.41% 0.2436  0.0286  0.0472  0.0449
Partial  10.776   0.1015     0.94% 0.0651  0.0085  0.0133  0.0147
Idle     1.994    0.0020     0.10% 0.0016  0.0002  0.0001  0.0001
======== ======== ========== ===== ======= ======= ======= =======

Discussion
==========

Four in five hold buffers pad a scan input. They cost 6.9% of the placed cells and 3.7% of the cell area, but
only 0.24 mW at full load, as each one switches only with the flop that launches into it. The clock skew
between the two flops of a scan chain stays within about 16 ps and averages under 1 ps, so skew accounts for
a few ps of the padding at most. The rest makes up for the short path from one flop's output to the next
one's SI pin against the hold time, the 8 ps uncertainty and the 15 ps repair margin. Almost every link of a
scan chain crosses from one clock gate to another, as the chains are stitched by location while the gates
follow the function. The padded SI pins keep a median hold slack of 25.7 ps at FF, and 1,565
of 9,103 keep more than 30 ps.

Not checked
===========

- The shift mode and the slow corner. The chains were timed in the functional mode at FF only, where hold
  repair placed them. The hold slack column is read in this session, in which the port delays count from the
  mean clock arrival at FF alone. It gives 7.6 ps at ``u_input.staged_data[54]$_DFFE_PP_/D``, fed from an
  input port, where the sign-off run read at least +10.1 ps.
- 749 chains pad more than one pin, and 696 of them pad pins of more than one class. A chain takes the first
  class of the order scan input, functional D, memory, port, other logic, since a pin of other logic is
  no hold endpoint itself. The 1,133 buffers of those trees are all counted as scan input.
- Buffers are found by the name that hold repair gives them (``holdN``). A buffer that another step sized for
  hold under another name is not counted. Flops, clock gates, buffers and inverters are told apart by their
  master names, and the launching flop is traced back through buffers and inverters only.
- The power share counts each buffer's internal power and the switching of the net that it drives. The
  load of its input pin on the net before it stays with that net's driver.
- The steps table of the tools README does not yet list the new router step.
