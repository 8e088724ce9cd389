Run 027: part gates beside their port gates
===========================================

Run 027 builds the tree of commit ``2480546`` from synthesis to the tree stage, on three threads in a clone
(``make cts THREADS=3``), to judge the fixes that run 026 called for before a route. The part and port-map gates
sit beside their port and map gates on the free clock, the builder places no dummy loads, each register file is
clocked from its port gate, and the enable maps are aligned 55 ps ahead of their clock's mean. Placement still
timed against release 1.0's tree-latency table, with each new gate on the row of the gate whose registers it
takes over (``TREE_LATENCY_TAKEOVER``).

Placement reached 48.3% utilization and a worst slack of -79.2 ps at SS (run 026: -101.8 ps), on the same path
group, and the repair after the tree took it to +60.1 ps against its 60 ps margin.

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Run 026
     - Run 027
   * - Standard cells with taps (um2)
     - 9,370.3
     - 9,160.3
   * - Hold cells
     - 3,779
     - 2,665
   * - Hold chains at the enable maps' D pins
     - 915
     - 0
   * - Hold chains at ``candidate_q``
     - 487
     - 0
   * - Hold chains at register-file inputs
     - 1,122
     - 1,136
   * - Hold chains at ``data_q``
     - 456
     - 406

The gates side by side removed the hold cells between the path-assignment groups. The register files still take
their write hold from cells: with only ``any_valid_q`` left on each ingress port gate, the alignment placed that
one register at the clock's mean, and the register file, a gate and a buffer below the same point, came 40 to
65 ps after the ingress input registers that write it (ingress port 0: ``wclk`` at 430.6 ps against a mean of
393.8 ps for the wall's registers).

Trial F on run 027's placement aligned the ingress port gates' groups 70 ps and the egress ones 40 ps ahead of the
mean (commit ``cc72298``). The tree stage came to 9,123.6 um2 with 2,300 hold cells. The egress register-file
chains fell from 364 to 107 and the ingress ones from 772 to 650, because the groups of ingress ports 1 and 3
stayed late (402.5 and 397.3 ps against a mean of 372.2 ps after three passes).

Global route
------------

Run 027's own tree (without trial F's offsets) went on through global route on seven threads
(``make -f flow/flow.mk orfs-grt``), with no overflow, a worst setup slack of +68.5 ps against the 65 ps margin,
hold +14.1 ps and 9,187.3 um2 of standard cells with taps (about 8,962.6 um2 without them).

.. list-table::
   :header-rows: 1

   * - Global route
     - Release 1.1 (run 025, release 1.0's flow)
     - Run 026
     - Run 027
   * - Standard cells with taps (um2)
     - 9,501.6
     - 9,407.1
     - 9,187.3
   * - Setup slack at SS (ps)
     - +65.8
     - +65.0
     - +68.5
   * - Hold slack (ps)
     - +15.0
     - +10.9
     - +14.1
   * - Overflow
     - 0
     - 0
     - 0

Trial G repeated trial F with the flow's hold margin at 10 ps in place of 15 ps (``HOLD_SLACK_MARGIN``). The tree
stage came to 9,058.4 um2 with taps and 1,662 hold cells, 65 um2 less than trial F. The margin stays at 15 ps in
the flow: release 1.1 signed off with +9.3 ps of hold at FF from a 15 ps margin, and a smaller margin needs a
routed block and its sign-off to show that hold still passes.

Trials H and I repeated trial F with six alignment passes, I also with the 10 ps hold margin. The port gates'
groups then reached their early targets and the ingress register-file chains fell to 209 (H) and 173 (I), but
the delay buffers of the extra passes (2,049 clock buffers against 1,917) and the ingress input registers, all
512 of which then needed hold cells, gave 9,196.8 and 9,135.3 um2, and a hold miss of -14.5 ps that repair left
in both. Three passes stay.

What is left
------------

The tree stage is still about 100 um2 over the 8,800 um2 target without taps (8,898.9 um2 in trial F), and global
route adds about 30 um2 more (run 027). In trial F the hold cells still take 234.7 um2: 650 chains at the ingress
register files, 406 at the ingress input registers, which lost the reset gate that used to delay their pin
paths, and 217 at the enable maps' scan inputs. The standard-cell power of release 2.0 is not yet measured,
because no release 2.0 block has been routed. Run 027 was not routed.
