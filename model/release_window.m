const
  DEST_COUNT: 2;
  DEST_SETS: 4;                   -- 2 ^ DEST_COUNT
  SLOT_COUNT: 4;
  WINDOW_DEPTH: 2;
  COUNTER_MAX: 3;

  -- VARIANTS
  ADMIT_WITH_REFILL: false;       -- straight into the window while a refill lands
  REFILL_ON_EMPTY: false;         -- refill only after an entry empties
  FREE_AT_PICK: false;            -- slot returned at the pick, not at the read issue
  PICK_EVERY_CYCLE: false;        -- picks one cycle apart, held while a read waits
  WRITE_EVERY_CYCLE: false;       -- the top writes in back-to-back cycles

type
  Dest: 0..DEST_COUNT - 1;
  Slot: 0..SLOT_COUNT - 1;
  Credit: 0..COUNTER_MAX;
  DestSet: array[Dest] of boolean;
  EntryIndex: 0..WINDOW_DEPTH - 1;

  Entry: record
    slot: Slot;
    bitmap: DestSet;
  end;

var
  -- CELL WRITER
  free_map: array[Slot] of boolean;
  bitmap_bank: array[Slot] of DestSet;
  wrote: boolean;                 -- write in the previous cycle
  top_count: 0..SLOT_COUNT;       -- the top's count of this plane's cells
  free_pulse: boolean;            -- on its way to the top

  -- SLOT QUEUE
  queue_count: 0..SLOT_COUNT;
  queue: array[0..SLOT_COUNT - 1] of Slot;

  -- WINDOW AND REFILL
  window_count: 0..WINDOW_DEPTH;
  window: array[EntryIndex] of Entry;     -- oldest first
  refill_valid: boolean;          -- refill read issued last cycle, lands this cycle
  refill_slot: Slot;
  refill_request: boolean;        -- REFILL_ON_EMPTY only

  -- CREDITS
  counter: array[Dest] of Credit;
  flag: array[Dest] of boolean;
  prepared: array[Dest] of boolean;
  picked: boolean;                -- pick in the previous cycle

  -- READ ISSUE
  issue_valid: boolean;
  issue_slot: Slot;
  issue_subset: DestSet;
  issue_final: boolean;

  -- CHECKER
  live: array[Slot] of boolean;   -- written, final read not yet issued
  pending_count: array[Dest] of 0..SLOT_COUNT;
  pending: array[Dest] of array[0..SLOT_COUNT - 1] of Slot;
  starved: boolean;               -- the last destination gets no more credit

startstate "reset"
begin
  for s: Slot do
    free_map[s] := true;
    live[s] := false;
    undefine bitmap_bank[s];
  end;
  wrote := false;
  top_count := 0;
  free_pulse := false;

  queue_count := 0;
  undefine queue;

  window_count := 0;
  undefine window;
  refill_valid := false;
  undefine refill_slot;
  refill_request := false;

  for d: Dest do
    counter[d] := 0;
    flag[d] := false;
    prepared[d] := false;
    pending_count[d] := 0;
    undefine pending[d];
  end;
  picked := false;

  issue_valid := false;
  undefine issue_slot;
  undefine issue_subset;
  undefine issue_final;

  starved := false;
end;

rule "starve the last destination"
  !starved
==>
begin
  starved := true;
end;

-- One clock edge. The inputs are a write from the top (0 for none, else its
-- bitmap), one credit bit per destination, and whether the reader has room.
ruleset arrival: 0..DEST_SETS - 1; credit_in: 0..DEST_SETS - 1; room: boolean do
rule "clock"
  (arrival = 0 | ((WRITE_EVERY_CYCLE | !wrote) & top_count < SLOT_COUNT))
  & (!starved | credit_in < DEST_SETS / 2)
==>
var
  write: boolean;
  cell_bitmap: DestSet;
  new_slot: Slot;
  bits: 0..DEST_SETS - 1;
  found: boolean;
  issue_now: boolean;
  start_refill: boolean;
  head: Slot;
  pick: boolean;
  winner: EntryIndex;
  subset: DestSet;
  final: boolean;
  picked_slot: Slot;
  straight_in: boolean;
  kept: array[EntryIndex] of Entry;
  kept_count: 0..WINDOW_DEPTH;
  free_next: boolean;
  credit: DestSet;
  spend: boolean;
begin
  -- WRITE, ALWAYS IN ITS CYCLE
  write := arrival != 0;
  bits := arrival;
  for d: Dest do
    cell_bitmap[d] := bits % 2 = 1;
    bits := bits / 2;
  end;
  found := false;
  if write then
    for s: Slot do
      if !found & free_map[s] then
        new_slot := s;
        found := true;
      end;
    end;
    if !found then
      error "write to a full plane";
    end;
    if live[new_slot] then
      error "slot rewritten before its last read";
    end;
  end;

  -- READ AND REFILL WAIT BEHIND A WRITE
  issue_now := issue_valid & !write;
  start_refill := !write & queue_count > 0
                  & window_count + (refill_valid ? 1 : 0) < WINDOW_DEPTH;
  if REFILL_ON_EMPTY then
    start_refill := start_refill & refill_request;
  end;

  -- PICK
  if PICK_EVERY_CYCLE then
    pick := room & !(issue_valid & !issue_now);
  else
    pick := room & !picked;
  end;
  found := false;
  if pick then
    for e: EntryIndex do
      if e < window_count & !found then
        if exists d: Dest do window[e].bitmap[d] & flag[d] end then
          winner := e;
          found := true;
        end;
      end;
    end;
  end;
  pick := pick & found;
  final := false;
  for d: Dest do
    subset[d] := false;
  end;
  if pick then
    for d: Dest do
      subset[d] := window[winner].bitmap[d] & flag[d];
      if subset[d] & counter[d] = 0 then
        error "send without credit";
      end;
    end;
    final := forall d: Dest do window[winner].bitmap[d] -> subset[d] end;
    picked_slot := window[winner].slot;
    if issue_valid & !issue_now then
      error "read waits twice";
    end;
  end;

  -- WINDOW: PICK, THEN LOADS INTO THE FIRST FREE ENTRY
  kept_count := 0;
  undefine kept;
  for e: EntryIndex do
    if e < window_count then
      if pick & e = winner then
        if !final then
          kept[kept_count].slot := window[e].slot;
          for d: Dest do
            kept[kept_count].bitmap[d] := window[e].bitmap[d] & !subset[d];
          end;
          kept_count := kept_count + 1;
        end;
      else
        kept[kept_count] := window[e];
        kept_count := kept_count + 1;
      end;
    end;
  end;

  -- Admission reads the registered state only, so a pick that frees an
  -- entry in this cycle does not let an arrival in.
  straight_in := write & queue_count = 0 & window_count < WINDOW_DEPTH;
  if !ADMIT_WITH_REFILL then
    straight_in := straight_in & !refill_valid;
  end;

  if kept_count = WINDOW_DEPTH & (refill_valid | straight_in) then
    error "window overflow";
  end;
  if refill_valid then
    kept[kept_count].slot := refill_slot;
    kept[kept_count].bitmap := bitmap_bank[refill_slot];
  end;
  if straight_in then
    kept[kept_count].slot := new_slot;
    kept[kept_count].bitmap := cell_bitmap;
  end;
  if refill_valid | straight_in then
    kept_count := kept_count + 1;
  end;

  if REFILL_ON_EMPTY then
    refill_request := (refill_request & !start_refill)
                      | (pick & final & queue_count > 0);
  end;

  -- QUEUE
  if start_refill then
    head := queue[0];
    for i: 0..SLOT_COUNT - 2 do
      if i + 1 < queue_count then
        queue[i] := queue[i + 1];
      end;
    end;
    queue_count := queue_count - 1;
    undefine queue[queue_count];
  end;
  if write & !straight_in then
    if queue_count = SLOT_COUNT then
      error "slot queue overflow";
    end;
    queue[queue_count] := new_slot;
    queue_count := queue_count + 1;
  end;

  refill_valid := start_refill;
  if start_refill then
    refill_slot := head;
  else
    undefine refill_slot;
  end;

  window := kept;
  window_count := kept_count;

  -- READ ISSUE, DELIVERY CHECKED PER DESTINATION
  free_next := false;
  if issue_now then
    for d: Dest do
      if issue_subset[d] then
        if pending_count[d] = 0 then
          error "cell sent twice";
        end;
        if pending[d][0] != issue_slot then
          error "cell out of order or lost";
        end;
        for i: 0..SLOT_COUNT - 2 do
          if i + 1 < pending_count[d] then
            pending[d][i] := pending[d][i + 1];
          end;
        end;
        pending_count[d] := pending_count[d] - 1;
        undefine pending[d][pending_count[d]];
      end;
    end;
    if issue_final then
      live[issue_slot] := false;
      undefine bitmap_bank[issue_slot];
      if !FREE_AT_PICK then
        free_map[issue_slot] := true;
        free_next := true;
      end;
    end;
    issue_valid := false;
    undefine issue_slot;
    undefine issue_subset;
    undefine issue_final;
  end;

  if pick then
    issue_valid := true;
    issue_slot := picked_slot;
    issue_subset := subset;
    issue_final := final;
    if FREE_AT_PICK & final then
      free_map[picked_slot] := true;
      free_next := true;
    end;
  end;

  -- SLOT WRITE
  if write then
    free_map[new_slot] := false;
    live[new_slot] := true;
    bitmap_bank[new_slot] := cell_bitmap;
    for d: Dest do
      if cell_bitmap[d] then
        pending[d][pending_count[d]] := new_slot;
        pending_count[d] := pending_count[d] + 1;
      end;
    end;
  end;

  -- TOP COUNT
  top_count := top_count + (write ? 1 : 0) - (free_pulse ? 1 : 0);
  free_pulse := free_next;
  wrote := write;
  picked := pick;

  -- CREDITS
  -- The next flag after a spend is the value prepared in the cycle before,
  -- which ignores that cycle's spend. It is right only while picks are at
  -- least two cycles apart.
  bits := credit_in;
  for d: Dest do
    credit[d] := bits % 2 = 1;
    bits := bits / 2;
  end;
  for d: Dest do
    spend := pick & subset[d];
    if spend then
      flag[d] := prepared[d] | credit[d];
    else
      flag[d] := flag[d] | credit[d];
    end;
    prepared[d] := counter[d] + (credit[d] ? 1 : 0) >= 2;
    if counter[d] + (credit[d] ? 1 : 0) - (spend ? 1 : 0) > COUNTER_MAX then
      counter[d] := COUNTER_MAX;
    else
      counter[d] := counter[d] + (credit[d] ? 1 : 0) - (spend ? 1 : 0);
    end;
  end;
end;
endruleset;

function held_slots(): 0..SLOT_COUNT;
var
  count: 0..SLOT_COUNT;
begin
  count := 0;
  for s: Slot do
    if !free_map[s] then
      count := count + 1;
    end;
  end;
  return count;
end;

invariant "top count covers every held slot"
  top_count = (free_pulse ? 1 : 0) + held_slots();

liveness "every cell drains"
  starved
  | ((forall d: Dest do pending_count[d] = 0 end)
     & (forall s: Slot do free_map[s] end));

liveness "the other destination keeps its cells moving"
  !starved | pending_count[0] = 0 | window_count = WINDOW_DEPTH;
