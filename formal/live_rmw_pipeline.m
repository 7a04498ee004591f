const
  GROUPS: 2;
  MEMBERS: 2;

  -- bypass depth in update cycles, set by the make target
  BYPASS: 2;

type
  bank_t: 0..1;
  group_t: scalarset(GROUPS);
  member_t: scalarset(MEMBERS);
  select_t: 1..3;
  word_t: array [member_t] of boolean;

  operation_t: record
    valid: boolean;
    bank: bank_t;
    group: group_t;
    member: member_t;
    live: boolean;
    data: word_t;
    expected: word_t;
  end;

  written_t: record
    valid: boolean;
    bank: bank_t;
    group: group_t;
    word: word_t;
  end;

  -- a command naming both banks enters again for the shadow bank in the
  -- next update cycle, because the table write bus carries one word per cycle
  second_t: record
    valid: boolean;
    group: group_t;
    member: member_t;
    live: boolean;
  end;

-- the epoch is fixed (active bank 0), because nothing enters after a commit
-- until the commit is done
var
  copy: array [bank_t] of array [group_t] of word_t;
  table: array [bank_t] of array [group_t] of word_t;
  reference: array [bank_t] of array [group_t] of word_t;

  u1: operation_t;
  u2: operation_t;
  written1: written_t;
  written2: written_t;
  second: second_t;

procedure clear_operation(var o: operation_t);
begin
  undefine o;
  o.valid := false;
end;

procedure clear_written(var w: written_t);
begin
  undefine w;
  w.valid := false;
end;

procedure clear_second(var s: second_t);
begin
  undefine s;
  s.valid := false;
end;

-- one update cycle; issue names the operation entering U0. The live copy
-- has a read latency of two update cycles, and a read in the cycle of a
-- write to the same word returns the old word.
procedure cycle(issue: operation_t);
var word: word_t;
    entering: operation_t;
    newest: written_t;
begin
  -- U0 read, before this cycle's write
  entering := issue;
  if entering.valid then
    entering.data := copy[entering.bank][entering.group];
    reference[entering.bank][entering.group][entering.member] := entering.live;
    entering.expected := reference[entering.bank][entering.group];
  end;

  -- U2 bypass, modify, write
  clear_written(newest);
  if u2.valid then
    word := u2.data;
    if BYPASS >= 2 & written2.valid & written2.bank = u2.bank & written2.group = u2.group then
      word := written2.word;
    end;
    if BYPASS >= 1 & written1.valid & written1.bank = u2.bank & written1.group = u2.group then
      word := written1.word;
    end;
    word[u2.member] := u2.live;
    assert word = u2.expected "lost update";
    copy[u2.bank][u2.group] := word;
    table[u2.bank][u2.group] := word;
    newest.valid := true;
    newest.bank := u2.bank;
    newest.group := u2.group;
    newest.word := word;
  end;

  written2 := written1;
  written1 := newest;
  u2 := u1;
  u1 := entering;
end;

startstate "reset"
begin
  for b: bank_t do
    for g: group_t do
      for m: member_t do
        copy[b][g][m] := false;
        table[b][g][m] := false;
        reference[b][g][m] := false;
      end;
    end;
  end;
  clear_operation(u1);
  clear_operation(u2);
  clear_written(written1);
  clear_written(written2);
  clear_second(second);
end;

-- a cycle without a member-state command (idle or another table)
rule "cycle, no state write" !second.valid ==>
var o: operation_t;
begin
  clear_operation(o);
  cycle(o);
end;

rule "cycle, shadow half of a both-banks command" second.valid ==>
var o: operation_t;
begin
  clear_operation(o);
  o.valid := true;
  o.bank := 1;
  o.group := second.group;
  o.member := second.member;
  o.live := second.live;
  clear_second(second);
  cycle(o);
end;

ruleset g: group_t; m: member_t; live: boolean; s: select_t do
  rule "cycle, state write" !second.valid ==>
  var o: operation_t;
  begin
    clear_operation(o);
    o.valid := true;
    o.group := g;
    o.member := m;
    o.live := live;
    if s = 2 then
      o.bank := 1;
    else
      o.bank := 0;
    end;
    if s = 3 then
      second.valid := true;
      second.group := g;
      second.member := m;
      second.live := live;
    end;
    cycle(o);
  end;
end;

invariant "tables equal the copy"
  forall b: bank_t do forall g: group_t do table[b][g] = copy[b][g] end end;

invariant "no update lost once drained"
  (!u1.valid & !u2.valid & !second.valid) ->
    forall b: bank_t do forall g: group_t do copy[b][g] = reference[b][g] end end;

liveness "pipeline drains" !u1.valid & !u2.valid & !second.valid;
