Design review
=============

The architecture plan was reviewed against the requirements by engineers who had no
part in it, who worked concrete cases through the plan and reported only faults that
they could show. A second review of the plan added four cases. The table keeps each
failing case, its severity, the fix adopted and the test or run that covers it. A row
whose test is not yet written says so.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Routes 10.1.2.0/24 and 10.1.2.3/32 give the /24's group for 10.1.2.3, because a /32 would sit at level 9, which IPv4 never reads. A /64 would need a level 17.
     - serious
     - At the last level of each family the external bitmap is read as the 16 full-length prefixes, whose results follow the internal ones.
     - ``make test-model`` (trie test, walks against the linear search with /0, /32 and /64 routes and the 10.1.2.3/32 case), ``make test-trie`` (hand-built /32 and /64 nodes), top-level testbench routes.
   * - 2
     - With the generator running, both read ports of the live table serve lookups every cycle, so a member-state write has no port to read the mask. A same-address read and write on a dual-clock block have no defined result.
     - serious
     - The manager keeps its own copy of the live masks of both banks. Every macro returns the old word when a read meets a write in the same core cycle.
     - ``make test-mem`` (same-address rule on every 2R1W size, with a mutant model that returns the new word), ``make test-manager`` (back-to-back state writes), top-level testbench state writes during lookups.
   * - 3
     - One next hop flapping in all 256 groups fills a 512-entry journal. In a group rewritten in the shadow bank, "member 1 down" takes out different members in the two banks.
     - serious
     - Member-state writes leave the journal and name the bank whose numbering they use.
     - ``make model`` (``live_rmw_pipeline``, with counterexamples when the bypass is shortened or removed), ``make test-model`` (update test, bank selection), top-level testbench member down and up.
   * - 4
     - 516 writes for 129 groups overflow a 512-entry journal after 512 have reached the shadow bank. A write queued behind a commit lands in the bank that keys of the old epoch still read.
     - serious
     - A mirror with a dirty bit per word replaces the journal. Staging is held from the flip until the commit reports done.
     - ``make model`` (``commit_protocol``, with the ``commit_no_hold`` counterexample), ``make test-manager`` (staging held in the window), top-level testbench commit during traffic.
   * - 5
     - A port that loses its receive clock after a key has entered pairs every later frame with the previous frame's result.
     - serious
     - Results and frame statuses carry the sequence number and are paired by it. The transmit-side reader and the pairing are flushed with the receive domain.
     - ``make test-port`` (unplug mid-frame, pairing by sequence number, recovery without a core reset), top-level testbench unplug.
   * - 6
     - A reset of ``clk_core2x`` alone lets 32 keys read all-zero words, which are valid codewords. A half select restarted on the wrong edge swaps the pipes' words.
     - serious
     - ``clk_core2x`` has no reset of its own. The half select is derived from a ``clk_core`` toggle.
     - ``make test-fpga`` (an inverted half select is a planted fault that the wrapper test catches), per-domain reset in the top-level testbench.
   * - 7
     - The five-tuple carried in flip-flops for about 50 cycles in four pipes takes 59,200 of the device's 83,640 flip-flops.
     - serious
     - The payload travels in a block-RAM delay line read at a fixed offset.
     - Full-size place and route, run U of ``runs/full_pnr.md`` (62,737 flip-flops, 75%, routed to the end).
   * - 8
     - The stated single-clock fallback for the 2R1W memories needs about 218 of 208 blocks.
     - serious
     - Registered EBR outputs, and an out-of-context run of one pair's node memories before the pipes are built.
     - Gating run, ``runs/gating_run.md``.
   * - 9
     - Port and replay results sharing the capture ring fill it in 0.248 s, not 0.35 s.
     - moderate
     - The ring holds port results only. Replay results have a region of their own.
     - ``make test-sdram`` (capture at 5.95 Mpps with replay at 2.5 M/s, no loss, 263.2 MB/s), and ``make test-sdram-wrap`` (the whole 32 MB ring wraps and reads back).
   * - 10
     - The trie LUT estimate leaves out the SECDED decoders and the input stage.
     - moderate
     - Separate budget lines, and one merged test source per pipe.
     - Full-size place and route, run U of ``runs/full_pnr.md`` (57,565 LUT4 in the whole design, over the budget, see the README's known issues).
   * - 11
     - Commit 1 changes an IPv6 route and writes the new root into set 1. Commit 2 changes only IPv4 and flips back to set 0, which still holds the IPv6 root of before commit 1, whose children point at slots the driver has since reused.
     - serious
     - The copy-back also copies the active root set into the old one.
     - ``make model`` (``commit_case1`` counterexample without the fix), ``make test-model`` (update test, root carry-over), ``make test-manager`` (the counterexample replayed).
   * - 12
     - Group 5 is rebuilt with four members in bank 1 and mask 1111, and a commit makes bank 1 active. Bank 0 keeps mask 0011, so the next unrelated commit marks half of the group's members down.
     - serious
     - The copy-back also copies the 256 live words of the active bank into the old bank and the manager's copy.
     - ``make model`` (``commit_case2`` counterexample without the fix), ``make test-model`` (update test, live carry-over), ``make test-manager`` (the counterexample replayed).
   * - 13
     - A write port on ``clk_core`` writes at the edge that registers the read addresses, so both double-pumped reads return the new word. Delayed by one core cycle, it meets port B's read on the same edge from another clock tree, where the block's read data is undefined.
     - serious
     - The write port is clocked on the falling edge of ``clk_core2x`` and enabled only between port B's read and the next port A read.
     - ``make test-mem`` (a read one cycle after the write returns the new word, a read in the same cycle the old one), gating run (``runs/gating_run.md``) with the crossing check of the falling-edge write paths.
   * - 14
     - A group of weights 80, 1 and 19 loses the 80 member. 64% of all flows miss on both searches and reach the unweighted ring, so the weight-1 member carries 44.5% of the traffic instead of 5%.
     - serious
     - The second search samples without replacement over the weight line with the first member's interval removed, so with one member down its flows spread by the survivors' weights. The ring remains only for flows whose first two choices are both down.
     - ``make model-shares`` (``runs/member_shares.md``, the weight-1 member at 4.98% against 5.00%), ``make test-resolver`` (the same case through the RTL).
