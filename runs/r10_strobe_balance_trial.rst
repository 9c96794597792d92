r10: read strobe balance trial after release 1.1
================================================

Release 1.1 (record r09) left the read strobe skew as its thinnest margin:
0.184 ns in lane 5 and 0.182 ns in lane 6 against the 0.2 ns limit at the slow
corner, where release 1.0 had 0.132 ns. This record is two trials against it.
Neither was adopted; release 1.1 stays the layout of run r09.

Cause
-----

The clock tree stage's log shows that the tree builder sees each
``dram_dqs_rd`` port with one sink, the lane's clock mux, and builds the tree
behind the mux as part of ``clk_mem``'s tree (1,396 sinks: 721 ``clk_mem``
registers and the 675 lane capture registers, which ``clk_mem`` reaches
through the muxes in shift). The lane subtrees are therefore balanced against
``clk_mem`` and not against each lane's strobe. In run r09 the rising-edge
registers of each lane (``rise_q``) came about 0.1 to 0.2 ns before the
falling-edge entry registers at the tree stage, which the routed layout kept.
The builder used 15 to 20 cells per lane, against 22 to 26 in release 1.0.

Trial t1
--------

Flow of commit d68f740 with ``lane_strobe_balance_window`` set to 0.04 ns,
built with ``make gds THREADS=8`` from run r09's detailed placement, judged by
``signoff run --only parasitics,slack,clocks,electrical`` and ``make
own-clocks own-lanes own-read-window`` on its sign-off parasitics.

After the ``clk_core`` passes, each lane's strobe registers are brought into
0.04 ns of their median in up to three passes, by the same head moves as for
``clk_core``. The first run stopped in the second pass of lane 0: falling-edge
registers read their arrival from the falling edge, 10 ns later, so the
median was 10.79 ns, and a head buffered in the first pass was buffered again
under the same name. The balance now takes arrivals modulo half the clock's
period and numbers a second buffer.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - run r09
     - trial t1
   * - strobe skew, worst lane, slow
     - 0.2 ns
     - 0.184 ns (lane 5)
     - 0.099 ns (lane 6)
   * - strobe insertion, worst lane
     - 1.0 ns
     - 0.866 ns
     - 0.878 ns
   * - clk_mem insertion, skew
     - 2.7, 0.5 ns
     - 1.665, 0.383 ns
     - 1.735, 0.463 ns
   * - clk_core insertion, skew
     - 2.7, 0.6 ns
     - 2.322, 0.517 ns
     - 2.314, 0.490 ns
   * - sign-off setup
     - 0 ns
     - +0.348 ns
     - +0.388 ns
   * - sign-off hold (fast)
     - 0 ns
     - +0.080 ns (shift, output hold)
     - +0.056 ns (``u_client1.sram_wdata[38]`` to its SRAM)
   * - write offset
     - ±1.0 ns
     - -0.785 to +0.801 ns
     - -0.781 to +0.797 ns
   * - read window hold, fast
     - 0 ns
     - +0.168 ns
     - +0.221 ns

The strobe skew fell by half in every lane, but the latest ``clk_mem``
register moved from ``u_cmd_gen.dram_a[6]`` (1.665 ns) to
``u_cmd_gen.ann_valid`` (1.735 ns). At the tree stage that register's
clock was 1.573 ns in run r09 and 1.589 ns in the trial: it hangs below the
announcement gate ``u_cmd_gen.u_ann_seq_gate``, whose leaf buffer stands
80 um away from the gate and its registers, and the routed wire of that leaf
came out longer in the trial. Its path holds the same cells in both, two of
them placed 3 and 12 um apart: the lane moves did not touch it, but the later
stages placed and routed differently round them. The trial trades a
margin of 16 ps on the strobe skew for 37 ps on the ``clk_mem`` skew and
24 ps less hold margin, so it was not adopted.

Trial t2
--------

The same, and then the clock gates of ``clk_mem`` (60 heads, all but a few in
the command generator) brought into 0.12 ns of the median of ``clk_mem``'s
registers in up to three passes; free leaves were left alone, since the
write lanes' launch leaves set the lane offsets. The flow code of t2 was not
committed. The median was taken over 1,396 sinks, the lane capture registers
included, which the clock tree stage's constraints let ``clk_mem`` reach
through the muxes, so it sat at 1.31 ns, and 31 gates moved 0.12 to 0.17 ns
earlier. Judged as t1:

* the own clocks check failed: ``clk_mem`` skew 0.515 ns over 0.5 ns at the
  slow corner, in both modes, between ``u_cmd_gen.dram_a[11]`` (1.794 ns, on a
  leaf of the ``ck`` divider, which the balance does not move) and a write
  lane register (1.279 ns);
* strobe skew 0.104 ns, ``clk_core`` skew 0.508 ns;
* sign-off setup +0.283 ns, hold +0.057 ns at the fast corner.

Moving the gates earlier did not bring the latest register in: the command
registers on the divider's leaves became the latest, 0.06 ns later than in
t1. Not adopted.

Next
----

The option stays in the flow, off (``flow/settings.tcl``). Taken up again, it
needs the ``clk_mem`` subtrees of the command generator's gates balanced too,
with the write lanes' launch leaves left where they are, and a whole sign-off
run.
