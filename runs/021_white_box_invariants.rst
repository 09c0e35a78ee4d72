White-box checks for the tile's surviving mutants
=================================================

Sign-off's draw of the tile leaves four survivors in release 1.1 (5, 19, 109
and 99). The run record Tests for release 1.0's surviving mutants (section
Survivors that remain) argues each equivalent from an invariant of the
access unit or the update buffer, and probes once found no violation, but
the probes were not kept. The bench now checks these invariants in every
tile of every run of ``make sim``, as white-box checks beside
``rsp_flit_loads`` and ``chunk_gate_opens``, and ``make white-box-breaks``
shows each white-box check failing on a broken copy of the design. The RTL
is unchanged. All figures below were made on the bench of commit 60f6ed3.

The checks are two modules at the end of ``tb/graph_cluster_tb.sv``, bound
into every ``update_buffer`` and every ``access_unit``, so that they run in
``u_tile0`` to ``u_tile7``. They sample at the falling edge of clk, which
gives the values that the next rising edge takes, because every input of
the two units comes from a register of the tile's own clock. A check judges
only while the tile's reset register ``reset_n`` is high, from its first
reset on. Like the two earlier checks, they are compiled only with
``BENCH_WHITE_BOX``, and each run ends with a note of how often each was
judged, for example::

   cycle 44046: white-box: 8321 update-buffer allocations checked, old-value requests at 617 cycles (7 with the rest of the chunk-finished condition true), 1429 weight READs

In the tile's mutated netlist from sign-off's mutants step, mutant 19
disables the write of zero into ``count[2]`` at allocation and mutant 109
does the same for ``count[5]``. The enable of that write includes
``reset_n``, which is why 109 is named after the reset, and the count holds
at allocation under either mutant. Both therefore read as the earlier
record read them.

Invariants as checked
---------------------

.. list-table::
   :header-rows: 1
   :widths: 20 10 40 30

   * - Check
     - Mutants
     - Rule, in ``u_update_buffer`` or ``u_access_unit``
     - What the mutant's argument needs
   * - ``alloc_count_zero``
     - 19, 109
     - at every edge with ``alloc_hit[e]``, ``count[e]`` is zero, ``gather_issue_valid`` with ``gather_issue_entry`` equal to e is low, and ``merge_hit[0][e]`` and ``merge_hit[1][e]`` are low
     - ``count[2]`` and ``count[5]`` zero at allocation. The other terms are needed only if dropping the clear let the count update at that edge, and the argument states them ("no gather or lane result names it").
   * - ``old_request_entry_allocated``
     - 5
     - while ``old_request_valid`` is high, ``update_free[old_request_entry]`` is low
     - that ``&update_free`` is low whenever ``old_request_valid`` is high with the rest of ``chunk_finished`` true (``state == CHUNK_RUN``, ``prefetch_idle``, ``!staged_valid``, ``!walker_active``). The check holds the argument's own per-entry form, which implies it, and counts the cycles of that case apart.
   * - ``weight_read_follows_gather``
     - 99
     - at every ``weight_grant`` with ``reset_n`` high, ``walker_clk`` has had exactly one rising edge since the last edge with ``setup`` or ``weight_grant``, and ``gather_grant`` was high at it
     - an odd number of those edges. ``weight_address`` is loaded from ``weight_base`` at ``setup`` and from its own output plus 4 at ``weight_grant``. Every other ``walker_clk`` edge (a gather grant, or an edge in reset) reloads it from its own output, which under the mutant inverts bit 17 once more.

The weight check counts the edges of the gated clock itself, not the
gate's enable, so an extra opening of the walker gate is a violation too.

Results
-------

Every run of ``make sim`` passed in both simulators (``24 passed, 0
failed``). The results and cycle counts of all 24 runs equal those of the
bench before the change. Built without ``BENCH_WHITE_BOX``, the new bench
passes every run with the same cycle counts as with it in the two-state
simulator, and with the same cycle counts as the bench of commit dc987cd
built without it in the four-state simulator. The four-state simulator
gives other cycle counts with the define than without it, in the old bench
as in the new one.

.. list-table:: Times judged in the runs of ``make sim`` (two-state / four-state)
   :header-rows: 1

   * - Run
     - Allocations
     - Old-value request cycles
     - Of them, rest of ``chunk_finished`` true
     - Weight ``READ`` grants
   * - ``directed``
     - 8,321 / 8,129
     - 617 / 505
     - 7 / 7
     - 1,429 / 1,734
   * - ``random`` seed 1
     - 1,114 / 1,707
     - 1,018 / 1,090
     - 3 / 3
     - 2,449 / 2,574
   * - ``random`` seed 2
     - 941 / 1,163
     - 314 / 1,007
     - 2 / 5
     - 729 / 482
   * - ``config``
     - 80 / 80
     - 0 / 0
     - 0 / 0
     - 768 / 768
   * - the other eight runs
     - 540 / 546
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - all twelve
     - 10,996 / 11,625
     - 1,949 / 2,602
     - 12 / 15
     - 5,375 / 5,558

Over the same runs the two earlier checks judged 85,073 and 96,640 edges
(``rsp_flit_loads``) and 85,061 and 96,616 edges with 3,312 and 3,025
openings (``chunk_gate_opens``).

``make white-box-breaks`` copies release 1.1's patched sources for each
break, changes one line and runs one test. A break is caught only when the
run fails with an ``ERROR`` line of its own check. The unbroken copy passed
``four_state``, ``directed`` and ``link_skew``.

.. list-table:: Breaks
   :header-rows: 1
   :widths: 20 40 12 28

   * - Check
     - Break
     - Test
     - Result (four-state)
   * - ``alloc_count_zero``
     - ``eligible`` takes ``count[e] <= 1`` in place of ``count[e] == '0``, so an entry is written back with one gather still counted
     - ``directed``
     - caught at cycle 147: ``u_tile0`` entry 0 allocated with count 1
   * - ``old_request_entry_allocated``
     - ``entry_free = ~allocated | ~old_valid``, so an entry shows free until its old value arrives
     - ``four_state``
     - caught at cycle 113: ``u_tile0`` old-value request for entry 0 waits, free entries ``11111111``
   * - ``weight_read_follows_gather``
     - the walker gate's enable takes ``walker_request_valid`` in place of ``walker_grant``, so the gate also opens while a walker request waits
     - ``directed``
     - caught at cycle 8635: ``u_tile6`` weight ``READ`` after 4 own-output loads, 1 of them a gather grant
   * - ``chunk_gate_opens``
     - ``u_tile1``'s ``scan_en`` tied to 1, which holds its chunk gate's test enable at 1
     - ``four_state``
     - caught at cycle 14: gates ``00000010`` open, expected ``00000000``
   * - ``rsp_flit_loads``
     - channel 3's ``flit_enable`` inverted in the spine
     - ``link_skew``
     - caught at cycle 143: channel 3 register ``000000000000``, expected ``1c90000002d0``

The script runs in 12 s with the four-state simulator. With
``SIMULATORS=two`` it took 9 min 37 s, because each copy needs its own
two-state build, and caught every break in the same way (the weight break
at cycle 8976). The channel 3 break passed ``four_state`` in a first try,
since that run returns no response on channel 3, so the script runs
``link_skew`` for it.

The weight break is not seen by any other check of the bench, since a
walker clock edge without a load only holds the walker's registers.
Without ``BENCH_WHITE_BOX`` the broken copy passes ``directed``. With
mutant 99's inversion added to it, the same run fails ``min_or_result``.

As a further test of the argument, each mutant was written into a scratch
copy of the RTL (``!old_request_valid`` removed from ``chunk_finished``,
the allocation clear skipped for entry 2 or entry 5, and ``weight_address``
read through an inversion of bit 17 with every walker clock edge reloading
it from that output). All twelve runs of ``make sim`` passed in the
four-state simulator on each copy, the new checks included. These copies
were not kept.

Commands
--------

.. code-block:: text

   make sim
   make white-box-breaks
   SIMULATORS=two make white-box-breaks
   make sim TB_DEFINES= TB_BUILD=build/tb_plain

Not done
--------

No formal proof of the three invariants was attempted with the installed
tools, so they hold only in the runs above and sign-off's draw still counts
5, 19, 109 and 99 as survivors, because its netlist runs cannot see the
names. The old-value check was judged only in ``directed`` and ``random``,
the only runs with min or OR phases, and only 12 and 15 of its cycles had
the rest of ``chunk_finished`` true. No run resets a tile while an
old-value request waits. The weight check was judged only in ``directed``,
``random`` and ``config``, the runs with edge weights. The RTL stand-ins of
the mutants ran only in the four-state simulator.
