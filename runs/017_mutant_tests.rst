Tests for release 1.0's surviving mutants
=========================================

Release 1.0's release run left three survivors in the cluster's draw (4, 26
and 93) and three in the tile's control draw besides two in its whole draw
(5, 14, 19, 99 and 109). Each was looked up in ``mutants/mutants.csv`` of a
mutants run (``signoff run ... --only mutants``) and repeated alone from its
``.log.cmd`` file.

What was added
--------------

- Mutant 26, bit 16 of a value in tile 6, lane 1, entry 2, channel 2 stuck
  at 0. The entry had met only three random values on that channel, none
  with the bit set. The virus is now followed by a phase in which every tile
  sums values with every bit set, each entry's responses returned on the
  four channels in turn, and ``virus_entry_channels`` checks that every entry
  saw every channel. The mutant now fails ``add_value``.
- Mutant 14, an age bit that let entry 2 of a lane go ahead of the older
  entry 12. The lanes' pick order was tested only where the older entry had
  the lower index. The directed run now fills the low half of both gather
  queues with one vertex and the high half with four more, then refills the
  low half, which covers all 64 pairs of a younger low entry and an older
  high one in each lane (1,024 checks over the eight tiles). The mutant now
  fails ``lane_pick_order``.
- Mutants 4 and 93, a clock gate's test enable stuck at 1 in tile 1 and the
  spine's response flit enable. No port shows either, so the interface
  specification (Graph cluster interface, Tile ports) now states when the
  response flit registers and the chunk address registers load, and the bench
  checks both by hierarchical reference into the design
  (``rsp_flit_loads``, ``chunk_gate_opens``). These checks are white-box and
  are compiled only with ``BENCH_WHITE_BOX``, which ``make sim`` defines. A
  copy with tile 1's chunk gate test enable forced to 1 fails
  ``chunk_gate_opens``, and one with channel 3's flit enable inverted fails
  ``rsp_flit_loads``. Sign-off's bench and mutant runs build the bench without
  that define, since its netlist runs have no such names, so in sign-off's
  draw both stay survivors.

The lone-tile check and the virus at one gather a cycle belong to the ECO and
are in its bench patch (record 016). On release 1.0's RTL with that patch,
``stall`` fails (379 ``GATHER`` requests in 442 cycles, 857 per 1,000) and so
does ``virus`` (at least 20 in the network against 24).

Results
-------

.. list-table:: Mutants caught, in each level's recorded sign-off
   :header-rows: 1

   * - Level
     - Release 1.0
     - Release 1.1
   * - ``dae_tile``
     - 27 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - cluster
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20 (the cluster after the ECO)

Survivors that remain
---------------------

In the tile's draw four survivors remain: the old-value request flag in the
access unit's chunk-finished logic (5), the clear of one update-buffer gather
count at allocation (19 and 109), and bit 17 at the output of the access
unit's weight address register (99). No input sequence is known to show
them at a port or at a specified register, for these reasons, which are
argued and not proved by a tool:

* Mutant 5 drops ``!old_request_valid`` from the chunk-finished condition,
  which also needs every update-buffer entry free. An entry whose old-value
  request waits stays allocated, since it is freed only after its write-back,
  which needs the old value, so the condition fails anyway.
* Mutants 19 and 109 drop the clear of a gather count at allocation. An
  entry is written back only with its count at zero and its last gather
  issued, and no gather or lane result names it after that, so the count is
  already zero at its next allocation. The reset's own clear is untouched.
* Mutant 99 inverts bit 17 at the register's output, which also feeds its
  hold and increment paths. A gather grant reloads the register from its own
  output, which inverts the bit back, and a weight ``READ`` always follows its
  own ``GATHER`` with no other load between, so every weight address leaves
  the tile correct.

A scratch build with probes in the access unit and the update buffer found no
violation of these invariants in the twelve runs of release 1.0 (for example
no allocation with a count above zero in 8,172 allocations of ``directed``).
The probes were not kept.

In the draw of the cluster after the ECO: 4 and 93, which only the white-box
checks of ``make sim`` catch, and 28, a new draw of the ECO's sources, where
a drop on one channel of tile 0 is taken as accepted. Release 1.0's bench
had caught a mutant like it only because the config run's stray responses
happened to fall on that channel. A config run that sends a stray response
to every tile on every channel would catch it, but it is not in this
release.

Not run
-------

The four-state simulator ran the patched bench through ``make sim``, and the
two-state one through sign-off. The Murphi models were not run again.
