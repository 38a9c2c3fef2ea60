.. ----------------------------------------------------------------------------
.. 011-top-groute-slew.rst
.. Slew repair in the top's global-route repair stage, a trial
.. ----------------------------------------------------------------------------

=================================================
Run 011: Slew Repair at the Top's Global Route
=================================================

Run 008's final global route read 71 pins over the 320 ps slew limit (worst
440.6 ps at _13408_/A, then scan inputs and flop outputs on scan hops and
hold cells' outputs), where the repair stage before it read none. That
stage inserts hold cells at their drivers and then repairs setup, but it
does not repair slew. Run 011 added one line to ``5_1_repair.tcl`` after
the hold repairs, with scan_en free and the port nets untouched:

.. code-block:: text

   repair_design -slew_margin 20 -cap_margin 20 -verbose

It ran on a copy of run 008's first global route, on four threads. The
resizer works on global-route parasitics at that stage, so each change
re-routes its nets. After 30 minutes it had repaired 3 nets and stopped:

.. code-block:: text

        5000 |     +0.0% |       0 |       3 |             3 |     21086
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   Error: 5_1_repair.tcl, 55 GRT-0232

The line was taken out again. Slew at the top is still repaired only in the
tree stage, on placement parasitics with 20% of margin, and the routed
slews stay open in ``signoff/pending``.
