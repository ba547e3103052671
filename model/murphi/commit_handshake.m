-- Commit handshake between the register bus and the core, one event per step.

const
  WORDS: 3;                  -- word 0 in the first stage, words 1 and 2 a ratio in the last
  RATIO_LOW: 1;
  RATIO_HIGH: 2;

type
  word_index: 0..WORDS - 1;
  value: 0..1;
  image: array [word_index] of value;
  core_state: enum {
    CORE_RESET,
    CORE_COPY,               -- owed commit, staging into committed
    CORE_RELOAD,             -- committed into the chains
    CORE_LOAD,               -- commit, staging into committed and the chains
    CORE_WAIT,               -- orbit start, or the fixed crossing of a reload
    CORE_APPLY,              -- A, first stage still to copy
    CORE_APPLY_LAST,         -- last stage and other settings still to copy
    CORE_TAIL,               -- until A + 25
    CORE_IDLE
  };

var
  -- bus side
  staging: image;
  other: value;              -- one quasi-static setting
  request: boolean;
  ratio_high: value;         -- high word of a ratio write still to go to port A
  served_view: boolean;
  freeze_view: boolean;

  -- core side
  core: core_state;
  word: word_index;
  serving: boolean;          -- the apply under way toggles served
  served: boolean;
  freeze: boolean;
  request_view: boolean;
  committed: image;
  chains: image;
  active: image;
  active_other: value;

  -- checks
  requested: boolean;        -- accepted and not yet served
  requested_image: image;
  requested_other: value;
  served_image: image;
  served_other: value;
  apply_open: boolean;       -- from A until the last stage has copied
  freeze_unseen: boolean;    -- freeze set and not yet seen by the bus
  draining: boolean;

-- HELPERS

function pending(): boolean;
begin
  return request != served_view | freeze_view;
end;

function bus_may_start(): boolean;
begin
  return isundefined(ratio_high) & !draining;
end;

function applying(w: word_index): value;
begin
  if serving then
    return requested_image[w];
  else
    return served_image[w];
  end;
end;

procedure write_staging(w: word_index; v: value);
begin
  assert core != CORE_LOAD & core != CORE_COPY & !requested
    "staging image changes while the loader reads it or a commit waits for it";
  staging[w] := v;
end;

procedure shift_chains(v: value);
begin
  assert !apply_open "chains shift before the last apply has passed the last stage";
  for w := WORDS - 1 to 1 by -1 do
    if isundefined(chains[w - 1]) then
      undefine chains[w];
    else
      chains[w] := chains[w - 1];
    end;
  end;
  chains[0] := v;
end;

procedure copy_stage(w: word_index);
begin
  assert !isundefined(chains[w]) "stage copies a chain that was not loaded";
  assert chains[w] = applying(w) "uncommitted value goes live";
  active[w] := chains[w];
end;

procedure set_freeze();
begin
  if !freeze then
    freeze_unseen := true;
  end;
  freeze := true;
end;

procedure next_word(done: core_state);
begin
  if word = 0 then
    undefine word;
    core := done;
  else
    word := word - 1;
  end;
end;

startstate
begin
  for w: word_index do
    staging[w] := 0;
    committed[w] := 0;
  end;
  other := 0;
  request := false;
  undefine ratio_high;
  served_view := false;
  freeze_view := true;

  core := CORE_RESET;
  undefine word;
  undefine serving;
  served := false;
  freeze := true;
  request_view := false;
  undefine chains;
  undefine active;
  active_other := 0;

  requested := false;
  undefine requested_image;
  undefine requested_other;
  served_image := committed;
  served_other := 0;
  apply_open := false;
  freeze_unseen := false;
  draining := false;
end;

-- BUS TRANSFERS

-- Refused transfers change nothing, so only accepted ones are rules.
ruleset v: value do
  rule "bus writes word 0"
    bus_may_start() & !pending()
  ==>
  begin
    write_staging(0, v);
  end;

  -- Port A takes the two words of a ratio in successive bus cycles.
  rule "bus writes the ratio"
    bus_may_start() & !pending()
  ==>
  begin
    write_staging(RATIO_LOW, v);
    ratio_high := v;
  end;

  rule "bus writes the other setting"
    bus_may_start() & !pending()
  ==>
  begin
    other := v;
  end;
end;

rule "port A writes the ratio high word"
  !isundefined(ratio_high)
==>
begin
  write_staging(RATIO_HIGH, ratio_high);
  undefine ratio_high;
end;

rule "bus reads the ratio"
  bus_may_start()
==>
begin
  assert staging[RATIO_LOW] = staging[RATIO_HIGH] "readback returns half a ratio";
end;

rule "bus takes a commit request"
  bus_may_start() & !pending()
==>
begin
  assert !requested "request taken while another is owed";
  request := !request;
  requested := true;
  requested_image := staging;
  requested_other := other;
end;

-- A bus reset keeps request, the staging image and the synchronizers, and a
-- ratio write that has reached port A completes, so nothing here changes.
rule "bus reset"
  !draining
==>
begin
end;

-- SYNCHRONIZERS

rule "served reaches bus"
  served_view != served
==>
begin
  assert request != served_view "served toggles with no request outstanding";
  served_view := served;
end;

rule "freeze reaches bus"
  freeze_view != freeze
==>
begin
  freeze_view := freeze;
  freeze_unseen := false;
end;

rule "request reaches core"
  request_view != request
==>
begin
  assert request_view = served "request toggles again before the core served it";
  request_view := request;
end;

-- LOADER

rule "core takes a request"
  core != CORE_RESET & !freeze & request_view != served
==>
begin
  assert !apply_open "load starts before the last apply has passed the last stage";
  assert core = CORE_IDLE "request taken while the loader is busy";
  set_freeze();
  serving := true;
  word := WORDS - 1;
  core := CORE_LOAD;
end;

rule "loader moves a commit word"
  core = CORE_LOAD
==>
begin
  committed[word] := staging[word];
  shift_chains(staging[word]);
  next_word(CORE_WAIT);
end;

rule "loader copies an owed word"
  core = CORE_COPY
==>
begin
  committed[word] := staging[word];
  if word = 0 then
    word := WORDS - 1;
    core := CORE_RELOAD;
  else
    word := word - 1;
  end;
end;

rule "loader reloads a word"
  core = CORE_RELOAD
==>
begin
  shift_chains(committed[word]);
  next_word(CORE_WAIT);
end;

-- APPLY

rule "apply starts"
  core = CORE_WAIT
==>
begin
  apply_open := true;
  core := CORE_APPLY;
end;

rule "first stage copies"
  core = CORE_APPLY
==>
begin
  copy_stage(0);
  core := CORE_APPLY_LAST;
end;

-- Served toggles on the edge of the last copy, so a core reset before it leaves the commit owed.
rule "last stage copies"
  core = CORE_APPLY_LAST
==>
begin
  for w: 1..WORDS - 1 do
    copy_stage(w);
  end;
  if serving then
    assert other = requested_other "uncommitted other setting goes live";
    active_other := other;
    assert requested "served toggles for a commit that nobody requested";
    served := !served;
    served_image := requested_image;
    served_other := requested_other;
    requested := false;
    undefine requested_image;
    undefine requested_other;
  end;
  apply_open := false;
  core := CORE_TAIL;
end;

rule "freeze ends"
  core = CORE_TAIL
==>
begin
  assert active = served_image & active_other = served_other "active settings are not the last commit";
  freeze := false;
  freeze_unseen := false;
  undefine serving;
  core := CORE_IDLE;
end;

-- CORE RESET

-- The chains are undefined at a reset, so a stage that copies a word the
-- reload has not shifted in fails. A crossing-clock loss is a reset held for any number of steps.
rule "core reset"
  core != CORE_RESET & !draining
==>
begin
  set_freeze();
  undefine word;
  undefine serving;
  undefine chains;
  undefine active;
  apply_open := false;
  core := CORE_RESET;
end;

rule "core released"
  core = CORE_RESET
==>
begin
  serving := request_view != served;
  word := WORDS - 1;
  if serving then
    assert requested "owed commit that nobody requested";
    core := CORE_COPY;
  else
    core := CORE_RELOAD;
  end;
end;

-- DRAIN

rule "stop resets and bus traffic"
  !draining
==>
begin
  draining := true;
end;

rule "drained"
  draining & core = CORE_IDLE & !requested
==>
begin
end;

invariant "a reset never creates or loses a commit"
  requested = (request != served);

invariant "idle core holds the last commit"
  core = CORE_IDLE -> committed = served_image & active = served_image & active_other = served_other;

invariant "bus refuses while a commit is owed"
  requested -> pending();

invariant "a bus reset alone cannot lift the freeze"
  freeze & !freeze_view -> freeze_unseen;

liveness "every accepted commit applies once resets and traffic stop"
  draining & core = CORE_IDLE & !requested;
