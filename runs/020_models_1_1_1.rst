Protocol models on release 1.1
==============================

The protocol models had not been run since release 1.1's request-loop ECO,
which makes the spine allocator count a request as waiting from the tile's
registered ``req_valid`` instead of the FIFO's captured flag (the run record
Request-loop ECO of release 1.1, record 016). The count moves one edge
earlier and the request credit loop becomes 6 cycles against 6 FIFO places
(the plan, section Spine, and the interface specification, section Tile
ports).

The link model holds no waiting count and no timing in the credit loop. Its
FIFO is one place whose valid flag is both the entry and the count, and the
step that sends a request on also returns the tile's credit. None of its FIFO
rules or checks depends on when the count rises, and the loop's length sets
only the lone tile's rate, which no model checks. The model files were
therefore kept as they were. The reasons are given in Protocol models,
section Request-loop ECO of release 1.1, and the count and the loop's cycles
were added to what the link model leaves out (section Link protocol model).

Both models and all thirteen variants were run on the model files of commit
fd68dec (unchanged since release 1.0), from an empty ``build/formal/``, with two verifier threads:

.. code-block:: text

   make model

.. code-block:: text

   model: link: pass, 1543384 states, 132 s
   model: link_tile_credit_wait_0: counterexample as expected, initial tile credit lost in the tile reset (10 states, 0 s)
   model: update_buffer: pass, 1773107 states, 52 s

The whole target took 4 min 15 s. Both full checks explored exactly as many
states as before the ECO, as expected for unchanged models. The variants'
counts change from run to run with the two threads.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Seconds
     - Result
   * - ``link``
     - 1,543,384
     - 132
     - pass, no error
   * - ``link_credit_wait_1``
     - 50
     - 0
     - counterexample as expected, initial response credit lost in the network reset
   * - ``link_tile_credit_wait_0``
     - 10
     - 0
     - counterexample as expected, initial tile credit lost in the tile reset
   * - ``link_zero_credit_start_false``
     - 78
     - 0
     - counterexample as expected, response flit while the cluster is in reset
   * - ``link_drain_before_credit_false``
     - 16,667
     - 0
     - counterexample as expected, response from before the reset reached the spine
   * - ``link_phase_ends_at_send_false``
     - 2,177
     - 0
     - counterexample as expected, configuration after completion dropped
   * - ``link_spine_keeps_own_tags_false``
     - 1,287
     - 0
     - counterexample as expected, spine-tag response given to a tile
   * - ``link_done_after_ack_false``
     - 44,161
     - 2
     - counterexample as expected, completion before every WRITE was acknowledged
   * - ``link_new_done_addr_false``
     - 31,746
     - 1
     - counterexample as expected, completion word from before the reset taken as current
   * - ``update_buffer``
     - 1,773,107
     - 52
     - pass, no error
   * - ``update_buffer_pre_reduce_false``
     - 35,619
     - 0
     - counterexample as expected, written value is not the reduce of the old value and every gather
   * - ``update_buffer_forward_both_lanes_false``
     - 28,864
     - 0
     - counterexample as expected, written value is not the reduce of the old value and every gather
   * - ``update_buffer_count_at_accumulate_false``
     - 264
     - 0
     - counterexample as expected, update lost or counted twice
   * - ``update_buffer_wait_for_old_false``
     - 9
     - 0
     - counterexample as expected, invariant "an entry waits for its own old value" failed
   * - ``update_buffer_saturate_false``
     - 89,655
     - 1
     - counterexample as expected, written value is not the reduce of the old value and every gather

No run failed or reached the five-minute limit. The largest variant count
(89,655) and the longest variant (2 s) were above the guide's results, which
said about 80,000 states and 1 s or less. They now say about 90,000 and 2 s.

Not run
-------

The boundary runs of decisions L3 and L4 (``CREDIT_WAIT`` = ``MAX_SKEW`` and
a tile credit wait of 1) were not repeated. A count that ran ahead of the
FIFO lies below the model's steps and was not checked here. It is left to the
RTL's FIFO assertion that every pop finds an entry and to the bench's
lone-tile check (records 016 and 019). The models check the rules, not the
RTL, and they are not part of CI.
