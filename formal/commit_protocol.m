const
  GROUPS: 2;
  SLOTS: 2;
  DEPTH: 2;
  LOOKUPS: 1;

  -- protocol variants, set by the make target
  ROOT_COPY: 1;
  LIVE_COPY: 1;
  HOLD: 1;

type
  bank_t: 0..1;
  family_t: 0..1;
  group_t: 0..GROUPS-1;
  slot_t: 0..SLOTS-1;
  word_t: 0..1;
  select_t: 1..3;

  -- one ecmp word stands for the group, fine-row and member-port words,
  -- which the manager treats alike
  kind_t: enum { ECMP, STATE, NODE, ROOT, COMMIT };

  command_t: record
    kind: kind_t;
    group: group_t;
    live: boolean;
    select: select_t;
    slot: slot_t;
    family: family_t;
  end;

  -- a root names the level-2 node slot that it points at; node words carry
  -- no value, since a node read goes wrong exactly when its slot is written
  -- while in use
  image_t: record
    ecmp: array [group_t] of word_t;
    live: boolean;
    root: array [family_t] of slot_t;
  end;

  phase_t: enum { IDLE, WINDOW, COPY };
  step_t: 0..GROUPS+1;

  lookup_id_t: scalarset(LOOKUPS);
  stage_t: enum { ROOT_READ, NODE_READ, GROUP_READ };
  lookup_t: record
    busy: boolean;
    epoch: bank_t;
    family: family_t;
    group: group_t;
    stage: stage_t;
    slot: slot_t;
  end;

var
  -- staging fifo, head at 0
  fifo: array [0..DEPTH-1] of command_t;
  count: 0..DEPTH;

  -- driver's view, for the free-slot rule
  staged_root: array [family_t] of slot_t;
  committed_root: array [family_t] of slot_t;

  -- manager
  phase: phase_t;
  step: step_t;
  epoch: bank_t;
  mirror: array [group_t] of word_t;
  dirty: array [group_t] of boolean;
  copy: array [bank_t] of boolean;  -- one live word of one member

  -- lookup side
  ecmp_table: array [bank_t] of array [group_t] of word_t;
  live_table: array [bank_t] of boolean;
  root: array [bank_t] of array [family_t] of slot_t;
  lookups: array [lookup_id_t] of lookup_t;

  -- reference images (old_image only inside the commit window)
  active_image: image_t;
  shadow_image: image_t;
  old_image: image_t;

function image_of(l: lookup_t): image_t;
begin
  if l.epoch = epoch then return active_image; end;
  return old_image;
end;

-- ownership: no write may reach a bank that an in-flight lookup reads,
-- except a member-state write to the active bank, which is its purpose
function bank_in_use(bank: bank_t): boolean;
begin
  return exists l: lookup_id_t do lookups[l].busy & lookups[l].epoch = bank end;
end;

procedure write_ecmp(bank: bank_t; group: group_t; value: word_t);
begin
  if bank_in_use(bank) then
    error "ownership: ecmp write to a bank in use";
  end;
  ecmp_table[bank][group] := value;
end;

procedure write_live(bank: bank_t; live: boolean; state_write: boolean);
begin
  if bank_in_use(bank) & !(state_write & bank = epoch) then
    error "ownership: live write to a bank in use";
  end;
  live_table[bank] := live;
end;

procedure write_root(bank: bank_t; family: family_t; slot: slot_t);
begin
  if bank_in_use(bank) then
    error "ownership: root write to a root set in use";
  end;
  root[bank][family] := slot;
end;

procedure write_node(slot: slot_t);
var image: image_t;
begin
  if exists f: family_t do active_image.root[f] = slot end then
    error "ownership: node write to a slot of the active image";
  end;
  for l: lookup_id_t do
    if lookups[l].busy then
      image := image_of(lookups[l]);
      if (lookups[l].stage = ROOT_READ & image.root[lookups[l].family] = slot) |
         (lookups[l].stage = NODE_READ & lookups[l].slot = slot) then
        error "ownership: node write to a slot in use";
      end;
    end;
  end;
end;

procedure pop();
begin
  for i: 0..DEPTH-1 do
    if i < DEPTH-1 then
      fifo[i] := fifo[i+1];
    end;
  end;
  undefine fifo[DEPTH-1];
  count := count - 1;
end;

procedure push(c: command_t);
begin
  fifo[count] := c;
  count := count + 1;
end;

-- a command taken from staging
procedure receive(c: command_t);
var shadow: bank_t;
    value: word_t;
begin
  if phase != IDLE & (HOLD = 1 | c.kind = COMMIT) then
    error "command taken during the commit window";
  end;
  shadow := 1 - epoch;
  switch c.kind
  case ECMP:
    value := 1 - mirror[c.group];
    mirror[c.group] := value;
    dirty[c.group] := true;
    write_ecmp(shadow, c.group, value);
    shadow_image.ecmp[c.group] := value;
  case STATE:
    if c.select = 1 | c.select = 3 then
      copy[epoch] := c.live;
      write_live(epoch, c.live, true);
      active_image.live := c.live;
    end;
    if c.select = 2 | c.select = 3 then
      copy[shadow] := c.live;
      write_live(shadow, c.live, true);
      shadow_image.live := c.live;
    end;
  case NODE:
    write_node(c.slot);
  case ROOT:
    write_root(shadow, c.family, c.slot);
    shadow_image.root[c.family] := c.slot;
  case COMMIT:
    old_image := active_image;
    active_image := shadow_image;
    epoch := shadow;
    phase := WINDOW;
  end;
end;

startstate "reset"
begin
  undefine fifo;
  count := 0;
  for f: family_t do
    staged_root[f] := 0;
    committed_root[f] := 0;
  end;
  phase := IDLE;
  undefine step;
  epoch := 0;
  for g: group_t do
    mirror[g] := 0;
    dirty[g] := false;
  end;
  for b: bank_t do
    copy[b] := false;
    live_table[b] := false;
    for g: group_t do
      ecmp_table[b][g] := 0;
    end;
    for f: family_t do
      root[b][f] := 0;
    end;
  end;
  for l: lookup_id_t do
    lookups[l].busy := false;
    undefine lookups[l].epoch;
    undefine lookups[l].family;
    undefine lookups[l].group;
    undefine lookups[l].stage;
    undefine lookups[l].slot;
  end;
  for g: group_t do
    active_image.ecmp[g] := 0;
  end;
  active_image.live := false;
  for f: family_t do
    active_image.root[f] := 0;
  end;
  shadow_image := active_image;
  undefine old_image;
end;

-- driver stages commands; an ECMP or node write always changes the word
ruleset g: group_t do
  rule "stage ecmp" count < DEPTH ==>
  var c: command_t;
  begin
    undefine c;
    c.kind := ECMP; c.group := g;
    push(c);
  end;
end;

ruleset live: boolean; s: select_t do
  rule "stage member state" count < DEPTH ==>
  var c: command_t;
  begin
    undefine c;
    c.kind := STATE; c.live := live; c.select := s;
    push(c);
  end;
end;

-- new nodes go only to slots that the last staged commit does not use
ruleset s: slot_t do
  rule "stage node" count < DEPTH & committed_root[0] != s & committed_root[1] != s ==>
  var c: command_t;
  begin
    undefine c;
    c.kind := NODE; c.slot := s;
    push(c);
  end;
end;

ruleset f: family_t; s: slot_t do
  rule "stage root" count < DEPTH ==>
  var c: command_t;
  begin
    undefine c;
    c.kind := ROOT; c.family := f; c.slot := s;
    staged_root[f] := s;
    push(c);
  end;
end;

rule "stage commit" count < DEPTH ==>
var c: command_t;
begin
  undefine c;
  c.kind := COMMIT;
  committed_root := staged_root;
  push(c);
end;

-- manager
rule "apply" count > 0 & (phase = IDLE | (HOLD = 0 & fifo[0].kind != COMMIT)) ==>
var c: command_t;
begin
  c := fifo[0];
  pop();
  receive(c);
end;

-- the drain timer stands for the fixed latency: every lookup of the old
-- epoch has left the pipes when it expires
rule "drain timer" phase = WINDOW &
  forall l: lookup_id_t do !(lookups[l].busy & lookups[l].epoch != epoch) end ==>
begin
  phase := COPY;
  step := 0;
end;

-- copy-back: root set, ecmp words, live word
rule "copy back" phase = COPY ==>
var old: bank_t;
begin
  old := 1 - epoch;
  if step = 0 then
    if ROOT_COPY = 1 then
      for f: family_t do
        write_root(old, f, root[epoch][f]);
      end;
    end;
  elsif step <= GROUPS then
    if dirty[step-1] then
      write_ecmp(old, step-1, mirror[step-1]);
      dirty[step-1] := false;
    end;
  else
    if LIVE_COPY = 1 then
      copy[old] := copy[epoch];
      write_live(old, copy[epoch], false);
    end;
  end;
  if step = GROUPS+1 then
    phase := IDLE;
    undefine step;
    undefine old_image;
  else
    step := step + 1;
  end;
end;

-- lookups
ruleset l: lookup_id_t; f: family_t; g: group_t do
  rule "lookup start" !lookups[l].busy ==>
  begin
    lookups[l].busy := true;
    lookups[l].epoch := epoch;
    lookups[l].family := f;
    lookups[l].group := g;
    lookups[l].stage := ROOT_READ;
  end;
end;

ruleset l: lookup_id_t do
  rule "lookup step" lookups[l].busy ==>
  var image: image_t;
  begin
    image := image_of(lookups[l]);
    alias k: lookups[l] do
      switch k.stage
      case ROOT_READ:
        k.slot := root[k.epoch][k.family];
        assert k.slot = image.root[k.family] "data: root";
        k.stage := NODE_READ;
      case NODE_READ:
        undefine k.slot;
        k.stage := GROUP_READ;
      case GROUP_READ:
        assert ecmp_table[k.epoch][k.group] = image.ecmp[k.group] "data: ecmp";
        assert live_table[k.epoch] = image.live "data: live";
        k.busy := false;
        undefine k.epoch;
        undefine k.family;
        undefine k.group;
        undefine k.stage;
      end;
    end;
  end;
end;

-- the active bank and its root set hold the reference image after every step
invariant "order: active image"
  (forall g: group_t do ecmp_table[epoch][g] = active_image.ecmp[g] end) &
  live_table[epoch] = active_image.live &
  (forall f: family_t do root[epoch][f] = active_image.root[f] end);

invariant "order: mirror holds the shadow image"
  forall g: group_t do mirror[g] = shadow_image.ecmp[g] end;

invariant "order: copy equals tables"
  forall b: bank_t do copy[b] = live_table[b] end;

invariant "order: clean words equal in both banks"
  phase = IDLE ->
    forall g: group_t do dirty[g] | ecmp_table[0][g] = ecmp_table[1][g] end;

liveness "staging drains" phase = IDLE & count = 0;
