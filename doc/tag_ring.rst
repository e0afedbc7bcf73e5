Tag ring models
===============

Every command takes a tag, and the chip answers the tags in order. The parser
keeps the expected tag ``E`` and the count ``F`` of tags accepted or skipped and
not yet retired, marks skipped tags lost, and writes each command into the
context memory. The dispatcher works through the tags in order, sets the
scoreboard's pending bit and expected counts, and hands the lookups to the
engines, which finish in any order. The head of the scoreboard retires the
oldest tag once it is complete, and the merge reads the gather banks and sends
the response. Resets can remove commands anywhere in front of the parser, and a
tag comes back into use as soon as its response has started.

We check these ordering and replay rules with two Murphi models in
``model/murphi``, which were run before the scoreboard RTL was written.
``make model`` runs both checked models and every seeded variant
(``make -C model/murphi``). It needs rumur (Debian package ``rumur``,
``make -C model/murphi tools`` installs it), compiles its C output with
``-O2 -mcx16``, runs each verifier with 2 threads and a five-minute limit,
writes everything under ``build/murphi`` and exits non-zero on any failure.

Both models leave every idle field undefined (the context word, status,
counts and gather words of a retired tag, unused FIFO and queue entries, and
the response when none is on the bus). The verifier stops on any read of an
undefined value, so a read of an entry that belongs to an earlier use of a tag
is an error by itself. Every ``cover`` line in a model must be hit, or the run
fails, so that no check passes only because its case never occurs.

Message model
-------------

``tag_ring.m`` has 4 tags, a skip window of 2, two engines with queues of 2
entries, and a command port that can lose 3 beats to one reset. Each rule is
one message or step of one agent, and the agents interleave freely.

.. list-table::
   :header-rows: 1

   * - agent
     - what it does
   * - host
     - sends beat 0 and beat 1 of each command with tags in sequence, never
       more than 4 in flight, with a bad mask, tables on one engine, or tables
       on both; takes responses; requests resets
   * - command port
     - FIFO of beats; a command-port reset removes its beats and the parser's
       held beat 0, and beats sent during the reset are discarded
   * - parser
     - framing, the tag rule (accept, skip, drop), status flops (normal, bad
       mask, lost), context memory, ``E`` and ``F``
   * - dispatcher
     - takes the tags in order, reads status and context, sets pending and the
       expected counts, pushes one entry per engine, waits for a queue entry
   * - engines
     - each takes its queue in order and writes its gather bank and done count
   * - scoreboard and merge
     - retires the head tag when it is complete, reads the banks whose
       expected count is not 0, and sends the response

We model the key of a command as its own tag, so a response whose data does
not equal its tag carries another command's key. A drop never happens to
a host that keeps the rules below, so the model treats one as an error.

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - every accepted or skipped tag gets exactly one response, in tag order
     - the host takes each response as its oldest tag in flight and fails on
       any other tag or on a response with nothing in flight
   * - a lost tag never carries search data
     - a lost response must have no key, and must belong to a command that the
       parser never accepted
   * - data belongs to the tag's current use
     - the key must equal the tag, both banks of a two-engine command must
       hold the same key, and no retired context, status or gather word may be
       read
   * - the host's view of the tags in flight agrees with the chip's
     - invariants: the host's oldest tag in flight is the chip's head tag, or
       the one before it while a response is on the bus, and the chip never
       holds more tags than the host has in flight
   * - the host can always make progress
     - liveness: from every state the host can reach a state with no tag in
       flight, without a core reset

The core reset returns host and chip to the power-up state, and the model
allows it once. Liveness asks for a state with no tag in flight after that
reset, so it must be reached without another one. A reset in the first step
leads to a copy of every state, so the states before it are checked through
their copies. We turn rumur's deadlock search off for this model, because a
host that has sent its last command stops there legitimately, and the
liveness property covers a ring that stalls.

Pipeline model
--------------

``scoreboard_pipe.m`` fires one rule per core cycle, and every register takes
its next value from the current state. It has 3 tags, two engines with queues of
2 entries, and up to 2 lookups per engine and command (slots 0 and 1). The
inputs of a cycle are the command that the dispatcher sends (0 to 2 lookups per
engine, none for a lost or bad-mask tag) and a one-cycle stall of each busy
engine for an SPI table access. The scoreboard flops keep their real values
between uses, starting from their reset values, so a stale count is seen as it
would be in the RTL.

.. list-table::
   :header-rows: 1

   * - cycle
     - action
   * - c
     - head check on registered pending, expected and done; retire clears
       pending and advances the head in the same cycle
   * - c + 1
     - one read per bank with a non-zero expected count, at slot expected - 1;
       no head check in this cycle
   * - c + 2
     - winner registered
   * - c + 3, c + 4
     - response beats 0 and 1

The dispatcher writes pending, the expected counts and cleared done counts of
a tag in one cycle. Each engine writes its gather word and increments its own
done count in the same cycle, both engines may do so for one tag at once, and a
lookup comes at least one cycle after its dispatch. A freed tag can be
dispatched again in the cycle after its retire.

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - a tag never retires before all its lookups are written
     - ghost count of the lookups written for the current use, compared at
       retire
   * - a tag never retires twice, and an idle tag never retires (design
       review R2)
     - ghost flag for a use from dispatch to retire, required at retire
   * - a stale slot never reaches a response (design review R1)
     - the word read must be defined (written by the current use) and must be
       the slot of the engine's last lookup
   * - one response per two cycles when work is there
     - when the head's lookups are all written and the previous cycle did not
       retire, the head must retire; a response must never start while the
       previous one still owes beat 1
   * - the counters have one writer at a time
     - no engine lookup for a tag in the cycle that dispatches it, and no bank
       write for the tag whose banks are being read
   * - every tag retires
     - liveness: the ring can always drain; rumur's deadlock search is on

Rules the models fix
--------------------

The plan and the interface specification leave these open, or state them only
in part, and the models pass only with them. The specification must state
them.

1. The parser writes the lost status of all skipped tags, and the status and
   context word of the accepted tag, in the cycle that accepts the later tag.
   A dispatcher that is behind therefore never finds a skipped tag with the
   status of its earlier use, and never searches the earlier command still in
   the context memory.
2. Lost and bad-mask tags pass through the dispatcher in order like any other.
   The dispatcher sets their pending bit with all expected counts 0, and the
   merge reads no bank for them.
3. The command-port reset clears the held beat 0 and keeps ``E``. A beat 1
   that arrives after the reset without its beat 0 is a framing error, and its
   tag is reported lost once a later tag is accepted.
4. The skip window must cover every command that one command-port reset can
   remove: at least ``(B + 1) / 2`` rounded up, where ``B`` counts the beats
   that the reset removes from the FIFO or discards while it lasts. The held
   beat 0 adds the 1.
5. The host requests a command-port reset only after a command sent after the
   previous one has been answered, so that two resets never add their losses
   before an accept.
6. After a command-port reset the host sends at least one more command (one
   with a bad mask will do). The lost responses of removed tags come only when
   a later tag is accepted.
7. The dispatcher clears the done counts of a tag in the cycle in which it sets
   pending and the expected counts. The engines are the only other writers of
   those counts, and never for a tag in its dispatch cycle.
8. The head check does not run in the cycle after a retire. Retire then never
   comes faster than the two-beat response bus, and each bank's read port is
   used at most in every other cycle.
9. The merge reads the expected counts from the scoreboard in the cycle after
   retire. A reuse of the tag writes them at the earliest in that cycle, and
   the write takes effect after the read, so no copy is needed.
10. An engine writes its gather word and increments its done count in the same
    cycle. The head check then sees a count only after its word is written.
11. An engine queue accepts a push only when it has a free entry at the start
    of the cycle.

Open against the interface specification
----------------------------------------

When the models were first run, the interface specification did not cover
rules 4 to 6. Its section Tags gave a window of 8 for the 16 beats of the
command FIFO, but rule 4 with ``B`` = 16 needs 9. The worst case is the parser
holding beat 0 of tag k while the FIFO holds its beat 1, seven whole commands
and the beat 0 of tag k + 8, so nine tags are lost and the host's next tag
lies 9 ahead of ``E``. ``B`` also counts any beat in the command port's input
registers and every beat that the host sends during the reset.

The specification now states all three (section Tags, and design review M1
to M3), for 64 and 128 tags alike. Its window of 16 covers what one
command-port reset can remove: the held beat 0 and ``B`` = 24 (the FIFO's 16
beats, the input register, the 6 beats that the host may send after
``cmd_ready`` falls and a beat 1 whose beat 0 was removed), which rule 4 turns
into 13 commands. The host requests a second command-port reset only after a
command sent after the first has been answered (rule 5), and sends at least
one more command after a reset (rule 6). The model keeps ``PORT_BEATS = 3``
against a window of 2, the largest port that its window covers, because a
window of 16 needs more than 16 tags, far more than the model can check within
its five minutes.

What the models leave out
-------------------------

* Host faults: tags out of sequence, more than ``TAGS`` in flight, or a beat 1
  without its beat 0 outside a reset. The drop outcome, the framing rule that a
  new beat 0 replaces a held one, and the resumption from the expected tag in
  TAG_STATUS are reached only through such faults, and are not checked.
* The time between the SPI write of a CONTROL reset and its effect. The host is
  assumed to send nothing to the core between requesting a core reset and
  seeing ``cmd_ready`` high again. A core reset and the host's restart at tag 0
  are one step, and the response cut in half by it is not modelled.
* Flow control. ``cmd_ready`` and the host's slack of 6 beats are folded into
  the port's room of 3 beats, counting the beats removed and discarded by a
  reset.
* The search itself: tables, hashing, priorities and the winner across banks.
  The message model has one lookup per engine and command, and the pipeline
  model carries only the slot of each gather word.
* In the pipeline model, the engine latency (at least 1 cycle instead of 4),
  the parser and the context memory, and the pipeline stages after the winner.
* Size. The chip has 64 tags (128 in revision 2.0), four engines and four
  slots. The message model has 4 tags, the pipeline model 3 tags, both two
  engines, and the pipeline model two slots. A run of the pipeline model at 4
  tags passed, with 4,504,320 states in 639 s, over the five-minute limit, so
  we run 3 tags in ``make model``.

Results
-------

Figures from one run of ``make model`` with rumur v2025.02.02 and 2 threads,
on a machine shared with other jobs. The whole target, with the thirteen
variants below, took 1 min 54 s.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - rules fired
     - time
     - result
   * - tag_ring
     - 4 tags, window 2, port 3 beats, 2 engines, queues 2
     - 1,275,888
     - 4,930,208
     - 15 s
     - pass
   * - scoreboard_pipe
     - 3 tags, 2 engines, 2 slots, queues 2
     - 267,507
     - 4,320,903
     - 34 s
     - pass

Counterexamples
---------------

Each variant below is the checked model with one switch changed, and
``make model`` requires it to fail with the error given. The first three were
found by the model, the others were seeded to show that each check can fail.
The traces differ from run to run because the verifier runs two threads, so
the table gives what every trace of a variant has in common. Each becomes a
bench case.

.. list-table::
   :header-rows: 1

   * - variant
     - error
     - trace
     - bench case
   * - ``tag_ring.port_beats_4`` (found)
     - a command sent in tag order was dropped
     - a reset removes a held beat 0 and 4 more beats, from the FIFO or sent
       during the reset, so three tags are lost and the host's next tag lies 3
       ahead of ``E``
     - command-port reset with the parser holding a beat 0, the FIFO full and
       the host still sending; the next command must be accepted and the
       removed tags answered lost
   * - ``tag_ring.two_resets`` (found)
     - a command sent in tag order was dropped
     - two or more command-port resets remove commands before any command is
       accepted, and their losses add up past the window
     - two command-port resets in mid-traffic with no accept between them
   * - ``tag_ring.host_quiet`` (found)
     - liveness violated
     - a reset removes the last commands of the host, which sends nothing
       more, so their lost responses never come
     - command-port reset at the end of a burst, then one bad-mask command;
       the removed tags must be answered lost before it
   * - ``tag_ring.skip_no_lost``
     - read of undefined status
     - a reset removes a command and a later tag is accepted while the
       dispatcher is behind; it reaches the skipped tag, whose status was not
       written for this use (in the RTL it holds that of the earlier use)
     - command-port reset while the dispatcher is held behind by full engine
       queues, on reused tags whose context holds an older command; the lost
       responses must carry no result
   * - ``tag_ring.keep_held``
     - search result from another command
     - a reset keeps beat 0 of one command, and the beat 1 of the next command
       that arrives after the reset joins it, so the first tag is searched with
       the second key
     - command-port reset between beat 0 and beat 1, with the next command's
       beat 0 sent during the reset and its beat 1 after it
   * - ``tag_ring.any_order``
     - invariant failed
     - a younger tag that is complete (often a lost one) retires while an older
       one still waits for its lookup
     - an older command on an engine stalled by SPI table accesses and a
       younger one on another engine; responses must stay in tag order
   * - ``scoreboard_pipe.no_pending``
     - an idle tag retires
     - after reset tag 0 has expected and done counts of 0 and retires in the
       first cycle (design review R2)
     - idle after reset with no response
   * - ``scoreboard_pipe.split_dispatch``
     - a tag retires before all its lookups are written
     - pending is set a cycle before the expected counts, and the head check
       finds the old counts equal to the cleared done counts
     - a command sent into an empty ring, so it is at the head when
       dispatched; no response before its lookups
   * - ``scoreboard_pipe.keep_done``
     - a lookup for a tag that expects no more
     - a tag reused with fewer lookups starts with the done counts of its
       earlier use
     - tag reuse with a smaller mask (0x00FF, then 0x0002 under the same tag)
   * - ``scoreboard_pipe.last_slot``
     - read of undefined gather word
     - the merge reads slot 1 of an engine with one lookup, a word that no
       lookup of this use wrote (design review R1)
     - tag reuse with a smaller mask (0x1111, then 0x0001) and a hit only in
       table 12 the first time; the second response must be a miss
   * - ``scoreboard_pipe.first_slot``
     - the merge reads a word that misses some lookups
     - the merge reads slot 0 of an engine with two lookups
     - mask 0x1111 with a hit only in table 12
   * - ``scoreboard_pipe.slow_head``
     - the head tag is ready but does not retire
     - the head check acts a cycle late
     - sustained eight-table workload, ``FIGURE retire_cycles`` of 2
   * - ``scoreboard_pipe.no_pacing``
     - a response starts while the previous one still needs beat 1
     - the tag behind a retired one is complete and retires in the next cycle
     - a skip of several tags right after a completed command, so lost tags
       retire back to back; every response must have both beats
