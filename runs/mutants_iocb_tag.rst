Mutants of the partition's own draw
===================================

``signoff run signoff/iocb_tag.toml --only mutants`` draws 30 mutants over the modules of
``iocb_tag`` and 20 more in its control logic, and runs the top level's eleven bench runs against
each. On the bench of commit 2b0f782 it caught 20 of the 30 (26 needed) and 18 of the 20 in control:

.. code-block:: text

   fail all: 66.667 % (at least 85), 20 of 30 caught (1 others proved equivalent)
   control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

Most survivors changed only which way, fill entry or park entry the tag cache used, and the bench
judged the partition only by data and tags at the AXI ports and by the home's protocol checks. A
mutant that costs an extra tag fill, keeps a given-up line, or leaves one lookup waiting in a rare
cycle therefore passed. The bench now counts the tag fills of each tag line at the home, and the
``cache`` run starts with directed phases in a fresh cache that reach the fill table, the pin table
and the park entries where the survivors sat. Three checks were added:

- Four tag lines that miss together in a fresh set are each filled exactly once and stay resident,
  and a pinned line is filled exactly once more (its upgrade) while four further misses of its set
  look for a victim. The specification reserves the victim at the first miss and never chooses a
  pinned way.
- At the B response of a passing tag update, the home must see its tag line held unique, unless a
  tag-line snoop or a WriteBackTag of that block came after the AW. A snoop counts when it is sent
  and again when it is answered, because a write accepted in between may still hit the line.
- After a tag-line snoop of a line that a store has made dirty, the home must hold the new tags.

Per mutant
----------

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - What catches it now (run, check)
   * - 1
     - ``fill_taken`` of fill entry 7 not set by a snoop
     - ``cache``: a snooped pinned line is fetched again for its commit while seven held fills take
       the rest of the fill table, and a second snoop meets it before it installs. The mutant
       installs the line that it gave up, and the checked read then returns stale tags.
   * - 8
     - ``wr_target_ways`` always zero
     - ``cache``: four lines of a fresh set, tag line filled twice
   * - 11
     - fill-table set compare with bit 2 stuck at 1
     - ``cache``: the same phase, in set 0x40, whose bit 2 is 0
   * - 14
     - bit 30 of the held snoop's tag line stuck at 1
     - ``random +seed=1`` first, by the B-time assertion, since the bridge keeps the snooped line and
       commits into it. ``cache`` and ``tag_order`` also fail on the home's tags after the snoop.
   * - 15
     - set compare of pin entry 1 inverted
     - ``cache``: a tag update of another set takes pin entry 0 first, so the pinned line takes entry 1.
       The mutant evicts it, fills it twice, and a read of it returns SLVERR.
   * - 20
     - bit 21 of one way's address tag stuck at 1 in every row write
     - ``cache``: four lines of a fresh set, filled two and three times
   * - 23
     - entry 5 left out of the first-arrived select
     - ``cache``: eight missing sets with their fills held and then returned on consecutive cycles. Two
       entries start to install at once, one never finishes, and the run hangs.
   * - 100
     - ``tdat_taken`` without the link's handshake
     - ``cache``: TXDAT credits withheld while two dirty victims are written back, and a miss taken
       meanwhile. The mutant frees the waiting write-back's entry early, so the fill reuses its
       transaction ID while it is outstanding.
   * - 106
     - ``park_ready`` of park entry 6 inverted when the lookup parks
     - ``cache``: six lookups wait on held fills, and a seventh waits on a tag write-back whose beat
       leaves at a later cycle in each of 24 trials. In one trial the beat leaves in the cycle in which
       the lookup parks, the mutant never wakes it, and the write times out.

Survivors left
--------------

Three mutants of the 30 still survive, which the bar of 26 allows.

- **3**, bit 3 of way 0's functional address inverted (``iocb_sram_256x64``, line 28). Every
  functional read and write of way 0 goes through the same map, so each word read back is the word
  written for that set. The BIST path is not mapped, but a march writes every address before it
  reads, and after a march every word holds the same value. A way is read as valid only after an
  install has written it, and the directory is cleared at every tag reset. Only traffic during
  BIST could see the mutant, and the interface runs BIST with traffic stopped, so no test can see
  it.
- **12**, the write lane's last-word registers not loaded on a macro read (``iocb_tag_lookup``,
  line 824). The registers then keep their start values, and the tag line held there matches no
  address that the bench uses, so every write lookup reads the macros. Results are unchanged. A
  local run of ``workload`` gave 500.0 and 500.0 lines per kcycle at full rate, 166.2 against
  174.3 for the missing write stream, and 483.2 against 483.6 for partial writes. Only macro
  cycles differ, and no figure that the design meets bounds them, so the mutant stays a survivor.
- **22**, ``pin_undo`` without its qualifier (``iocb_tag_lookup``, line 787). ``iocb_tag_pin`` uses
  the pulse only as ``undo & last_hit``, and ``last_hit`` is non-zero only in the cycle after a pin
  was taken, which needs exactly the qualifier that the mutant drops. The mutant is equivalent. The
  sign-off's proof cuts instances, so it sees ``pin_undo`` as an output and cannot show that.

Results
-------

.. list-table::
   :header-rows: 1

   * - Draw
     - Bench of 2b0f782
     - Bench of 3aebcdc
   * - All modules, 30 drawn
     - 20 caught
     - 27 caught
   * - Control, 20 drawn
     - 18 caught
     - 20 caught

The top's own draw over both levels, run on the same bench, still catches 29 of 30 and 17 of 20 in
control, as before.

The survivors were checked one at a time on a local build of the sign-off's mutant netlist before
each whole run. The directed phases added 12,751 cycles to the eleven runs, 222,309 before and
235,060 after, or 202 and 214 us of simulated time. Nearly all of it is in ``cache``, whose write-back
sweep alone takes about 9,000 cycles.
