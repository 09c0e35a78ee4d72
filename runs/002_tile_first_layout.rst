First tile layout
=================

The tile was taken from the RTL at ``GATHER_DEPTH`` = 16 through scan swap,
floorplan, placement, clock tree and routing, at SS with 5% OCV, 30 ps of
setup and 8 ps of hold uncertainty.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Cells
   * - Global placement, after repair
     - -46.5
     - -618.0
     - 31.3
     - 20,725
   * - Detailed placement
     - -47.9
     - -646.8
     - 38.4
     - 21,072
   * - Clock tree
     - +31.4
     - 0
     - 6.3
     - 21,869
   * - Routing, 0 router violations
     - +12.7
     - 0
     - 8.1
     - 22,259
   * - Final, extracted
     - +16.7
     - 0
     - 14.0
     - 22,259

The die is 81.00 um square, from 3,578.7 um2 of cells after the scan swap and
29.9 um2 of taps at 58.1% utilization. Utilization rose to 63.2% with
repair and the tree.

Placed timing met the target of -50 ps. The worst paths after detailed
placement were inside the gather queue and the execute lane:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
   * - -47.9
     - ``g_lane[0].u_gather_queue.reserved[2]``
     - ``g_lane[1].u_gather_queue.select[13]``
   * - -39.2
     - ``g_lane[0].u_gather_queue.select[12]``
     - ``g_lane[0].u_exec_lane.lane_value[21]``
   * - -31.2
     - ``u_access_unit.staged_valid``
     - ``u_access_unit.gather_address[30]``

After the clock tree and its repair the slack was +31.4 ps, so the RTL was
left as it was. The hold margin in the flow is 5 ps, against 7.3 ps that
sign-off measured at FF (run 003), which is thin for the top.

Not checked: the power grid is uniform, not denser over the lanes, because the
lanes and update buffer cover most of the core once placed.
