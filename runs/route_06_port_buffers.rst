Route 06: port buffers put back and the job queue count
=======================================================

The first full sign-off run (on the layout of route 05) failed the electrical check on 17 ports that met logic with no buffer between: ``job_valid`` and the 16 ``scan_out`` ports. Timing repair after the clock tree had remapped the buffer of ``job_valid`` into the AND gate behind it, and the scan-out gates of route 05 drive their ports directly. The ECO now puts a buffer back at every port whose net meets logic, keeps every port buffer out of the repair with a do-not-touch mark, and repairs after the insertion so that the new buffers are timed.

With the buffers back, three paths from ``job_valid`` missed by up to 30.7 ps: the port, its buffer, the queue's push and a three-bit add and compare into ``job_ready_q``. The sequencer now works out the count after a pop and after a pop and a push from registers, and ``job_valid`` only selects between them at the end.

The new netlist placed differently. Placement repair ended at -30.1 ps, and after routing the worst paths are now those from ``res_ready`` into the rank's result beats and its beat counter:

.. code-block:: text

   355.0  751.8 v input external delay
    27.6  779.4 v res_ready (in)
    77.5  856.9 v port_res_ready26671/Y (BUFx4_ASAP7_75t_R)
   ...
          1066.8   data arrival time
          1012.3   data required time
           -54.5   slack (VIOLATED)

The rank is placed between the lane blocks, about 100 um south of its pins, and the port buffer drives that wire. Results were meant to leave from registers near the north edge, but the lane blocks and their masks fill the north-east. This miss is listed in ``signoff/pending``.

==========================  ===========  ===========
Figure                      Route 05     Route 06
==========================  ===========  ===========
Placed setup WNS (ps)       +21.6        -30.1
Routed setup WNS at SS      +3.4         -54.5
Routed hold WNS at FF       +7.2         +8.8
Router violations           0            0
Ports without a buffer      17           0
==========================  ===========  ===========

Not changed: the floorplan. Moving the result buffer near its pins needs a place for it on the north edge, which the next floorplan revision must find.
