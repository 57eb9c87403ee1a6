const
  DEST_COUNT: 2;
  DEST_SETS: 4;                   -- 2 ^ DEST_COUNT
  SLOT_COUNT: 2;
  COUNTER_MAX: 3;                 -- 2-bit counters that saturate
  RETURN_MAX: 3;                  -- count field of one return
  FABRIC_CREDITS: 3;              -- fabric buffer per destination for this plane
  WORD_DEPTH: 2;                  -- credit words on their way to the plane
  SEND_DEPTH: 2;                  -- picked cells not yet taken by the fabric

  -- VARIANTS AND SCENARIOS
  REFUND_ON_RESET: true;          -- a core reset gives back credits of unsent picks
  SUM_BOTH_HALVES: true;          -- both halves of a word may name one destination
  LINK_BEFORE_INIT: false;        -- the link may start before credit initialize
  STARVE_LAST: false;             -- the fabric never grants the last destination
  MASK_STARVED: false;            -- software may clear its enable bit

type
  Dest: 0..DEST_COUNT - 1;
  Credit: 0..COUNTER_MAX;
  Grant: 0..FABRIC_CREDITS;
  ReturnCount: 0..RETURN_MAX;
  DestSet: array[Dest] of boolean;

  CreditReturn: record
    dest: Dest;
    count: ReturnCount;
  end;

  Word: record
    first: CreditReturn;
    second: CreditReturn;
  end;

  Send: record
    subset: DestSet;
    started: boolean;             -- first beat taken by the fabric
  end;

var
  -- SOFTWARE AND LINK
  initialized: boolean;
  link_up: boolean;
  in_reset: boolean;
  masked: DestSet;

  -- CREDIT PATH, KEPT THROUGH A CORE RESET
  counter: array[Dest] of Credit;
  overflow: boolean;

  -- PLANE CORE
  held: 0..SLOT_COUNT;
  cells: array[0..SLOT_COUNT - 1] of DestSet;     -- oldest first
  send_count: 0..SEND_DEPTH;
  sends: array[0..SEND_DEPTH - 1] of Send;

  -- TOP
  top_count: 0..SLOT_COUNT;
  frees: 0..SLOT_COUNT;           -- free pulses on their way to the top

  -- CREDIT WORDS
  word_count: 0..WORD_DEPTH;
  words: array[0..WORD_DEPTH - 1] of Word;

  -- FABRIC
  granted: array[Dest] of Grant;  -- returned, no cell yet
  buffered: array[Dest] of Grant;
  owed: array[Dest] of Grant;     -- free buffer not yet returned

function grant_of(d: Dest): Grant;
begin
  if STARVE_LAST & d = DEST_COUNT - 1 then
    return 0;
  end;
  return FABRIC_CREDITS;
end;

procedure add_credit(d: Dest; count: ReturnCount);
begin
  if isundefined(counter[d]) then
    error "credit return before credit initialize";
  end;
  if counter[d] + count > COUNTER_MAX then
    counter[d] := COUNTER_MAX;
    overflow := true;
  else
    counter[d] := counter[d] + count;
  end;
end;

procedure remove_cell(index: 0..SLOT_COUNT - 1);
begin
  for i: 0..SLOT_COUNT - 2 do
    if i >= index & i + 1 < held then
      cells[i] := cells[i + 1];
    end;
  end;
  held := held - 1;
  undefine cells[held];
  frees := frees + 1;
end;

function words_for(d: Dest): 0..WORD_DEPTH * 2 * RETURN_MAX;
var
  total: 0..WORD_DEPTH * 2 * RETURN_MAX;
begin
  total := 0;
  for i: 0..WORD_DEPTH - 1 do
    if i < word_count then
      if words[i].first.count > 0 & words[i].first.dest = d then
        total := total + words[i].first.count;
      end;
      if words[i].second.count > 0 & words[i].second.dest = d then
        total := total + words[i].second.count;
      end;
    end;
  end;
  return total;
end;

function sends_for(d: Dest; started: boolean): 0..SEND_DEPTH;
var
  total: 0..SEND_DEPTH;
begin
  total := 0;
  for i: 0..SEND_DEPTH - 1 do
    if i < send_count then
      if sends[i].subset[d] & sends[i].started = started then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

startstate "power up"
begin
  initialized := false;
  link_up := false;
  in_reset := false;
  for d: Dest do
    masked[d] := false;
  end;
  undefine counter;
  undefine overflow;
  held := 0;
  undefine cells;
  send_count := 0;
  undefine sends;
  top_count := 0;
  frees := 0;
  word_count := 0;
  undefine words;
  undefine granted;
  undefine buffered;
  undefine owed;
end;

-- SOFTWARE

rule "credit initialize"
  !initialized
==>
begin
  for d: Dest do
    counter[d] := 0;
  end;
  overflow := false;
  initialized := true;
end;

rule "link starts"
  !link_up & (initialized | LINK_BEFORE_INIT)
==>
begin
  link_up := true;
  for d: Dest do
    granted[d] := 0;
    buffered[d] := 0;
    owed[d] := grant_of(d);
  end;
end;

rule "mask the last destination"
  MASK_STARVED & !in_reset & !masked[DEST_COUNT - 1]
==>
var
  index: 0..SLOT_COUNT;
begin
  masked[DEST_COUNT - 1] := true;
  index := 0;
  while index < held do
    cells[index][DEST_COUNT - 1] := false;
    if forall d: Dest do !cells[index][d] end then
      remove_cell(index);
    else
      index := index + 1;
    end;
  end;
end;

-- FABRIC

ruleset first_dest: Dest; first_count: 1..RETURN_MAX;
        second_dest: Dest; second_count: 0..RETURN_MAX do
rule "fabric sends a credit word"
  link_up & word_count < WORD_DEPTH
  & (second_count = 0 -> second_dest = 0)
  & (first_dest = second_dest
     -> first_count + second_count <= owed[first_dest])
  & (first_dest != second_dest
     -> (first_count <= owed[first_dest] & second_count <= owed[second_dest]))
==>
begin
  owed[first_dest] := owed[first_dest] - first_count;
  granted[first_dest] := granted[first_dest] + first_count;
  words[word_count].first.dest := first_dest;
  words[word_count].first.count := first_count;
  words[word_count].second.count := second_count;
  if second_count > 0 then
    owed[second_dest] := owed[second_dest] - second_count;
    granted[second_dest] := granted[second_dest] + second_count;
    words[word_count].second.dest := second_dest;
  end;
  word_count := word_count + 1;
end;
endruleset;

rule "fabric takes a first beat"
  !in_reset & send_count > 0 & !sends[0].started
==>
begin
  for d: Dest do
    if sends[0].subset[d] then
      if isundefined(granted[d]) then
        error "cell before the link started";
      end;
      if granted[d] = 0 then
        error "cell without credit";
      end;
      granted[d] := granted[d] - 1;
    end;
  end;
  sends[0].started := true;
end;

rule "fabric takes the last beat"
  !in_reset & send_count > 0 & sends[0].started
==>
begin
  for d: Dest do
    if sends[0].subset[d] then
      buffered[d] := buffered[d] + 1;
    end;
  end;
  for i: 0..SEND_DEPTH - 2 do
    if i + 1 < send_count then
      sends[i] := sends[i + 1];
    end;
  end;
  send_count := send_count - 1;
  undefine sends[send_count];
end;

ruleset d: Dest do
rule "fabric delivers a cell"
  link_up & buffered[d] > 0
==>
begin
  buffered[d] := buffered[d] - 1;
  owed[d] := owed[d] + 1;
end;
endruleset;

-- PLANE

rule "plane takes a credit word"
  word_count > 0
==>
var
  word: Word;
begin
  word := words[0];
  for i: 0..WORD_DEPTH - 2 do
    if i + 1 < word_count then
      words[i] := words[i + 1];
    end;
  end;
  word_count := word_count - 1;
  undefine words[word_count];

  if word.second.count > 0 & word.second.dest = word.first.dest
     & !SUM_BOTH_HALVES then
    add_credit(word.second.dest, word.second.count);
  else
    add_credit(word.first.dest, word.first.count);
    if word.second.count > 0 then
      add_credit(word.second.dest, word.second.count);
    end;
  end;
end;

ruleset bitmap: 1..DEST_SETS - 1 do
rule "top writes a cell"
  !in_reset & initialized & top_count < SLOT_COUNT
==>
var
  bits: 0..DEST_SETS - 1;
  cell: DestSet;
begin
  bits := bitmap;
  for d: Dest do
    cell[d] := bits % 2 = 1 & !masked[d];
    bits := bits / 2;
  end;

  -- A cell left with no destination is dropped at the top.
  if exists d: Dest do cell[d] end then
    if held = SLOT_COUNT then
      error "write to a full plane";
    end;
    cells[held] := cell;
    held := held + 1;
    top_count := top_count + 1;
  end;
end;
endruleset;

rule "plane picks"
  !in_reset & send_count < SEND_DEPTH
  & exists i: 0..SLOT_COUNT - 1 do
      i < held & exists d: Dest do cells[i][d] & counter[d] > 0 end
    end
==>
var
  winner: 0..SLOT_COUNT - 1;
  found: boolean;
  subset: DestSet;
begin
  found := false;
  for i: 0..SLOT_COUNT - 1 do
    if !found & i < held then
      if exists d: Dest do cells[i][d] & counter[d] > 0 end then
        winner := i;
        found := true;
      end;
    end;
  end;

  for d: Dest do
    subset[d] := cells[winner][d] & counter[d] > 0;
    if subset[d] then
      counter[d] := counter[d] - 1;
      cells[winner][d] := false;
    end;
  end;
  if forall d: Dest do !cells[winner][d] end then
    remove_cell(winner);
  end;

  sends[send_count].subset := subset;
  sends[send_count].started := false;
  send_count := send_count + 1;
end;

rule "top takes a free pulse"
  !in_reset & frees > 0
==>
begin
  if top_count = 0 then
    error "free from an empty plane";
  end;
  top_count := top_count - 1;
  frees := frees - 1;
end;

-- CORE RESET

-- A cut cell is dropped by the fabric, which must still return its credits.
-- A pick whose first beat never left has spent credits that the fabric never
-- sees, so the plane gives them back.
-- A core reset also clears a starved window, so the starvation runs have none.
rule "core reset"
  !in_reset & !STARVE_LAST
==>
begin
  for i: 0..SEND_DEPTH - 1 do
    if i < send_count then
      for d: Dest do
        if sends[i].subset[d] then
          if sends[i].started then
            owed[d] := owed[d] + 1;
          elsif REFUND_ON_RESET then
            add_credit(d, 1);
          end;
        end;
      end;
    end;
  end;

  held := 0;
  undefine cells;
  send_count := 0;
  undefine sends;
  top_count := 0;
  frees := 0;
  in_reset := true;
end;

rule "core reset ends"
  in_reset
==>
begin
  in_reset := false;
end;

-- CHECKS

invariant "no credit overflow"
  initialized -> !overflow;

invariant "credit conservation"
  (initialized & link_up)
  -> forall d: Dest do
       granted[d] = counter[d] + words_for(d) + sends_for(d, false)
     end;

invariant "fabric accounting"
  link_up
  -> forall d: Dest do
       granted[d] + buffered[d] + owed[d] + sends_for(d, true) = grant_of(d)
     end;

invariant "top count matches the plane"
  top_count = held + frees;

-- The cells of a starved destination that is not masked never leave.
liveness "cells and credits come home"
  (STARVE_LAST & !MASK_STARVED)
  | (initialized & link_up & !in_reset & held = 0 & send_count = 0
     & word_count = 0
     & forall d: Dest do counter[d] = grant_of(d) end);

liveness "the plane takes cells again"
  !in_reset & top_count < SLOT_COUNT;
