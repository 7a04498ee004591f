# Murphi results

`make model` builds ten variants of the two models into `build/formal/`, runs each with a
five-minute limit and fails unless every variant gives its expected outcome: the fixed
protocols pass, and each planted protocol fault gives a counterexample naming the expected
property. Variants are the committed models with the constants edited by `sed` (see
`mk/formal.mk`). The passing runs use all threads; the counterexample runs use one thread,
which searches breadth-first and so reports a shortest trace. Rumur v2025.02.02, verifiers
compiled with `gcc -O2 -mcx16` (gcc 12.4), 15 threads.

The runner (`formal/run_model.sh`) was seen to fail on a variant expected to pass that gives
a counterexample, on a counterexample other than the one expected, and on an edit that
matches nothing in the model.

| Variant | Change | Expected | Result | States | Rules fired | Time | Time, loaded |
|---|---|---|---|---|---|---|---|
| commit_fixed | none, liveness removed | pass | pass | 71,209,984 | 216,234,496 | 108 s | 168 s |
| commit_liveness | FIFO 1 | pass | pass | 5,241,344 | 15,525,376 | 37 s | 49 s |
| commit_two_lookups | FIFO 1, 2 lookups, liveness removed | pass | pass | 46,711,808 | 184,320,000 | 137 s | 257 s |
| commit_plan | no root-set copy, no live copy | counterexample | order: active image | 528,879 | 1,265,299 | 4 s | 4 s |
| commit_case1 | no root-set copy | counterexample | order: active image | 557,378 | 1,341,049 | 4 s | 4 s |
| commit_case2 | no live copy | counterexample | order: active image | 528,879 | 1,265,299 | 4 s | 4 s |
| commit_no_hold | commands taken in the window | counterexample | ownership: ecmp write | 11,534 | 24,169 | 0 s | 0 s |
| rmw_fixed | none | pass | pass | 1,850,338 | 32,038,354 | 103 s | 128 s |
| rmw_bypass1 | bypass of one update cycle | counterexample | lost update | 20,938 | 123,682 | 0 s | 0 s |
| rmw_no_bypass | no bypass | counterexample | lost update | 9,888 | 13,142 | 1 s | 0 s |

The second time column is a run of the same models while other jobs held the load average
between 86 and 160 on the 15 threads. commit_two_lookups then came within 45 s of its
five-minute limit, so on a busy machine it can time out, which `make model` reports as a
failure.

The first attempt at the commit model, with two live groups of two members, two lookups,
four read steps per lookup and a value on every node word, ran past 376 million states in
27 minutes and was stopped. The
cut-down model that passes is described below. With the liveness property at FIFO depth 2
it explored 71 million states in 83 s and then proved liveness constraints at about
40,000 a second with 68 million left, so liveness is checked at depth 1 only.

## Counterexamples

Each trace is the shortest one, written as the rules that fired. Every one is replayed as a
directed test in `tests/unit/manager/manager_test.sv`.

**commit_case1**, the plan without the root-set copy (second review case 1), test
`murphi_case1_root_set`:

1. Stage `ROOT` (family 0 to node slot 1), then `COMMIT`.
2. Apply `ROOT`: the shadow root set (bank 1) holds slot 1 for family 0.
3. Stage a second `COMMIT`. Apply the first: epoch 1.
4. Drain, then the four copy-back steps. The root set of bank 0 keeps slot 0.
5. Apply the second `COMMIT`, which changes no root: epoch 0, and the active root of
   family 0 is slot 0 again while the committed image has slot 1. `order: active image`
   fails. The test replays this trace and also the case as reviewed (IPv4 root, commit,
   IPv6 root, commit).

**commit_case2**, the plan without the live copy (second review case 2), test
`murphi_case2_live_mask`. `commit_plan`, with both copies missing, gives the same trace:

1. Stage `MEMBER_STATE` (member up, active bank only), then `COMMIT`.
2. Apply it: bank 0 has the member up, bank 1 (the transaction) has it down.
3. Stage a second `COMMIT`. Apply the first: epoch 1, member down, as committed.
4. Drain and copy back. Bank 0 keeps the member up.
5. Apply the second `COMMIT`: epoch 0 and the member is up again, which no committed image
   says. `order: active image` fails. The test replays this trace and the same with a
   shadow-bank write that must survive the second commit.

**commit_no_hold**, commands taken inside the window (first review case 4), covered by
`staging_hold_back_pressure` and by the sweep checks of `commit_timing_copy_back`:

1. Stage `COMMIT`, then an ECMP write to group 0.
2. A lookup of epoch 0 starts.
3. Apply `COMMIT`: epoch 1. Apply the ECMP write: it goes to the shadow bank, which is bank
   0, still read by the lookup. `ownership: ecmp write to a bank in use`.

**rmw_no_bypass**, test `murphi_rmw_bypass` (group 60):

1. Update cycle 0: set member 1 of a group, active bank. Its read returns 00.
2. Cycle 1: clear member 0 of the same word. Its read also returns 00.
3. Cycle 2: the first writes 10.
4. Cycle 3: the second writes 00 from its stale read. `lost update`.

**rmw_bypass1**, test `murphi_rmw_bypass` (group 61):

1. Cycle 0: set member 1. Cycle 1: no state write.
2. Cycle 2: clear member 0. Its read meets the first command's write of 10 in the same
   cycle and returns 00.
3. Cycle 4: the second command sees no write in cycle 3, and the write of cycle 2 is
   outside a one-deep bypass, so it writes 00. `lost update`.

## What the models leave out

- One ECMP word per group stands for the group, fine-row and member-port words, and the
  commit model has one live word with one member. Bit-level independence of members is the
  pipeline model's job.
- Node words carry no value. A node read is wrong exactly when its slot is written while a
  lookup in flight or the active image points at it, and that is the ownership check.
- The drain is abstract: it may end only when no lookup of the old epoch is in flight,
  which the fixed latency of 84 core cycles guarantees and the unit test times.
- Liveness and two lookups in flight are checked with a one-entry FIFO only.
- The commit model applies a member-state command in one step. The pipeline model holds
  the epoch fixed and has no commits, so it relies on nothing entering after a commit.
- The copy-back order among the tables, the reset clear, the ECC counters and the register
  slave are not modelled.

## What had to be decided

- Semantics of the reference images: a commit makes the shadow image active and the next
  transaction starts from it. A member-state write naming the active bank changes only the
  active image, so the next commit drops it (the commit_case2 trace is this rule at work).
- The driver's free-slot rule was modelled as "a node write goes only to a slot that the
  image of the last staged commit does not use". Because staging is held through the
  window, a reuse staged behind the commit that released the slot is safe, which is weaker
  than waiting for the commit to report done.
- Ownership allows a member-state write to reach the active bank while lookups read it.
  That word changes atomically, and it is the purpose of the command.
- A command naming both banks is two pipeline operations in consecutive update cycles,
  because the table write bus carries one word per update cycle.
- Reads are modelled as seeing every write of earlier update cycles and none of their own.
  The manager presents its macro reads in the first core cycle of the update cycle to make
  this exact.
- Reset state: all live masks clear, as in the reference model.
