Parks that cut a first or last page
===================================

In revision 1.2 the open-stripe table could park a port's open slot while its stripe's first page or last
page had only partly landed. The request that began such a park was older than the page in progress: beats
of a parked stripe waiting for their refill, or a younger stripe's request that had taken the slot freed by
a spill one cycle ahead of the port's older refill request. Each input below keeps every rule of the
interface, and the stripe never reached egress.

- Last page: the landed count of a slot was cleared at every take, the refill included, so the last-page
  beats that had landed before the park were forgotten. The count stopped at 996 of 1,024 in the bench's
  case, and the stripe was spilled and refilled again at every later request.
- First page: the rest of a cut first page started the stripe afresh with no refill, so the beats that had
  landed before the park stayed in DRAM. The count stopped at 1,023.
- The queued flags are registered, so they lag a take by one cycle. In the first-page case the park came in
  that cycle, with the stripe's beat queued but not yet flagged.

Mend
----

Revision 1.3 (``eco/rtl_1_3.patch`` on the copy of revision 1.2) changes the slot table, the parity banks
and their wiring:

- Each bank reports whether a landing beat is of a first page, and each slot counts its landed first-page
  beats from a fresh take (1,024 at a refill, since a park never cuts a first page).
- The park test requires the whole first page landed, no beat of the slot in a bank, none landed in the
  last cycle and a landed last-page count of 0, beside no queued beat. A last-page beat that arrives as the
  park begins waits in the queue for the refill and lands after it, so clearing the count at the take is
  right.
- A slot freed in a cycle is taken in the next, once the ports' requests have seen it free, so a port's
  older request goes ahead of a younger one registered before the free.
- A slot is open only after a refill or with its first page still to land, so no park can meet the queued
  flags' lag after a take, and the reorder queue is unchanged.

The mend adds 32 flops. Synthesis gives 38,022 cells (10,992 registers) against 37,706 for revision 1.2.

Bench
-----

The parks cases (``eco/bench_1_3.patch``) send the report's inputs, and a fourth parks slot 1. They end the ``stripes`` run after a
core reset, since the sign-off takes twelve runs at most, and ``+test=parks`` runs them alone (``+case=N``
one of them). Each completed stripe must reach egress within 30,000 cycles with its page equal to the
model's, and ``STATUS`` must then show both slots free. A first try as a thirteenth run was refused by the
sign-off's design check (``bench/runs: 13 runs (at most 12)``). In the last-page case the relocation port sends the second stripe's
first page back to back and pauses 8 cycles after 28 beats of its last page, which opens the window on
every seed tried, where the report's timing let revision 1.2 park the stripe before its last page began.

The spilled-page check had to accept a page that lacks the stripe's newest beats. In the first-page case
two beats of the parked stripe are taken while its spill is held, and by the interface they wait for the
refill. The check accepts at most nine missing beats (the queue depth and the port register), never a
first-page beat. The twelve other runs gave the same logs line for line with the new bench on revision
1.2's RTL. Egress pages are still compared beat for beat.

.. list-table::
   :header-rows: 1

   * - Case
     - Revision 1.2
     - Revision 1.3
   * - last page
     - ``stripe 274 never reached egress, 30000 cycles checked``
     - 4 stripes sent by cycle 15,744, 1 spill, 1 refill
   * - first page
     - ``spilled page of stripe 275: 1023 beats wrong``, then ``stripe 275 never reached egress``
     - 4 stripes sent by cycle 31,280, 1 spill, 1 refill
   * - first page with a 40-cycle pause after 64 beats
     - as the first-page case
     - 4 stripes sent by cycle 46,858, 1 spill, 1 refill

Seeds 1 to 9 at 0.909 and 1.0 ns, and seed 1 at 0.8 and 1.25 ns, fail all three cases on revision 1.2 and
pass them on revision 1.3 in the parks run. Within the ``stripes`` run at 0.909 ns, revision 1.2 fails all
three (``last page: stripe 287 never reached egress``, then stripes 292 and 296) and revision 1.3 sends
every stripe by cycle 123,324. The twelve default runs pass on revision 1.3, with ``stripe_change_cycles`` 5,671
against 5,674.

Faulty copies of the mend:

.. list-table::
   :header-rows: 1

   * - Copy
     - last page
     - first page
     - with a pause
   * - 1.2's park test for the last page (``tests/cases/park_cuts_last_page.patch``)
     - fails
     - passes
     - passes
   * - 1.2 with no park in the cycle after a take
     - fails
     - passes
     - fails
   * - the mend without the first-page term
     - passes
     - passes
     - passes
   * - the mend without the first-page term and without the cycle after a free
     - passes
     - fails
     - fails

With the cycle after a free in place, none of the three cases reaches a park during a first page. A fourth
case was sought in which the other port takes the freed slot while the port's older request waits and the
open stripe pauses inside its first page. It was not found, and the reasoning below says that no legal
input gives one. A stripe X can hold a slot while an older request of its port waits only if that request's
stripe p sat in the other slot, draining or spilling, when X's request was registered. p was parked for a
request r of the same port, which is older than X and must have left X's slot before X took it. Slots are
freed only by flush jobs, which run one at a time and oldest first, so p's spill ends before r's own job
can, and p's request is then the port's oldest and is served first. The first-page term is kept as a guard
of the rule that the interface chapter states. Its mutants survive every bench run, and the mend without
it passes the bench. That reasoning is not a proof.

Slot 1
------

The sign-off's mutant draw on revision 1.3, in a first run of its configuration at commit ``dade8cd``
(stopped during its constraint audit, since the bench then changed), caught 27 of 30 and 19 of 20. Beside mutants 7 and 98 and a first-page count bit (mutant 8), mutant 3 survived: bank 1's steering
term of ``slot_busy`` stuck at 1. A copy with slot 1's bit of bank 1 held at 1 passed all twelve runs,
since no run parked slot 1. The fourth case, second slot, has the relocation port hold slot 1 alone while
the host holds slot 0, so that both of its parks are of slot 1, and expects 2 spills and 2 refills. It
passes on revision 1.3 (``second slot: 3 stripes sent by cycle 139056, 2 spills, 2 refills`` in the
``stripes`` run), and the copy fails it with ``second slot: 0 spills and 0 refills, expected 2 and 2``,
because it sends all three stripes with no park at all.

The record run on the bench with the fourth case caught 28 of 30 and 19 of 20. Its survivors are mutants 7
and 98, as in every earlier draw, and mutant 8, a bit of the first-page count.
