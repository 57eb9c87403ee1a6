const
  DEST_COUNT: 2;
  DEST_SETS: 4;                   -- 2 ^ DEST_COUNT
  SLOT_COUNT: 4;
  WINDOW_DEPTH: 2;
  COUNTER_MAX: 3;

  -- VARIANTS
  ADMIT_AT_ARRIVAL: false;        -- admitted at the plane's pins, not at the bank write
  ADMIT_IN_REGISTER: false;       -- admitted on entering the input register
  ADMIT_WITH_REFILL: false;       -- straight into the window while a refill lands
  REFILL_ON_EMPTY: false;         -- refill only after an entry empties
  FREE_AT_FIRST_READ: false;      -- slot returned after the cell's first read
  PICK_EVERY_CYCLE: false;        -- picks one cycle apart, held while a write waits
  PICK_PAST_WAIT: false;          -- picks one cycle apart, a waiting write or not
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
  -- TOP
  top_count: 0..SLOT_COUNT;       -- the top's count of this plane's cells
  free_pulse: boolean;            -- on its way to the top
  wrote: boolean;                 -- arrival in the previous cycle

  -- CELL WRITER
  free_map: array[Slot] of boolean;
  bitmap_bank: array[Slot] of DestSet;
  input_valid: boolean;           -- input register holds a write
  input_slot: Slot;
  input_bitmap: DestSet;
  input_waited: boolean;          -- already waited behind a read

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

  -- CELL READ AND SLOT RETURN
  read_valid: boolean;            -- picked last cycle, reads this cycle
  read_slot: Slot;
  read_subset: DestSet;
  read_final: boolean;
  read_first: boolean;            -- FREE_AT_FIRST_READ only
  free_valid: boolean;            -- read last cycle, slot returns this cycle
  free_slot: Slot;

  -- CHECKER
  live: array[Slot] of boolean;   -- written, final read not yet issued
  pending_count: array[Dest] of 0..SLOT_COUNT;
  pending: array[Dest] of array[0..SLOT_COUNT - 1] of Slot;
  starved: boolean;               -- the last destination gets no more credit

startstate "reset"
begin
  top_count := 0;
  free_pulse := false;
  wrote := false;

  for s: Slot do
    free_map[s] := true;
    live[s] := false;
    undefine bitmap_bank[s];
  end;
  input_valid := false;
  undefine input_slot;
  undefine input_bitmap;
  undefine input_waited;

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

  read_valid := false;
  undefine read_slot;
  undefine read_subset;
  undefine read_final;
  undefine read_first;
  free_valid := false;
  undefine free_slot;

  starved := false;
end;

rule "starve the last destination"
  !starved
==>
begin
  starved := true;
end;

-- One clock edge. The inputs are a write at the plane's pins (0 for none, else
-- its bitmap), one credit bit per destination, and whether the reader has room.
ruleset arrival: 0..DEST_SETS - 1; credit_in: 0..DEST_SETS - 1; room: boolean do
rule "clock"
  (arrival = 0 | ((WRITE_EVERY_CYCLE | !wrote) & top_count < SLOT_COUNT))
  & (!starved | credit_in < DEST_SETS / 2)
==>
var
  arrive: boolean;
  cell_bitmap: DestSet;
  new_slot: Slot;
  bits: 0..DEST_SETS - 1;
  found: boolean;
  bank_write: boolean;
  admit: boolean;
  admit_slot: Slot;
  admit_bitmap: DestSet;
  start_refill: boolean;
  head: Slot;
  pick: boolean;
  winner: EntryIndex;
  subset: DestSet;
  final: boolean;
  first: boolean;
  picked_slot: Slot;
  straight_in: boolean;
  kept: array[EntryIndex] of Entry;
  kept_count: 0..WINDOW_DEPTH;
  free_next: boolean;
  credit: DestSet;
  spend: boolean;
begin
  -- ARRIVAL AND SLOT ALLOCATION
  arrive := arrival != 0;
  bits := arrival;
  for d: Dest do
    cell_bitmap[d] := bits % 2 = 1;
    bits := bits / 2;
  end;
  found := false;
  if arrive then
    for s: Slot do
      if !found & free_map[s] then
        new_slot := s;
        found := true;
      end;
    end;
    if !found then
      error "write to a full plane";
    end;
  end;

  -- CELL READ, ALWAYS IN THE CYCLE AFTER ITS PICK
  if read_valid then
    if !live[read_slot] then
      error "read before its write reached the banks";
    end;
    for d: Dest do
      if read_subset[d] then
        if pending_count[d] = 0 then
          error "cell sent twice";
        end;
        if pending[d][0] != read_slot then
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
    if read_final then
      live[read_slot] := false;
      undefine bitmap_bank[read_slot];
    end;
  end;

  -- BANK WRITE, ONE CYCLE LATE WHEN IT MEETS A READ
  bank_write := input_valid & !read_valid;
  if input_valid & read_valid & input_waited then
    error "write waits twice";
  end;
  if bank_write then
    if live[input_slot] then
      error "slot rewritten before its last read";
    end;
    live[input_slot] := true;
    bitmap_bank[input_slot] := input_bitmap;
  end;

  -- ADMISSION
  if ADMIT_AT_ARRIVAL then
    admit := arrive;
    if arrive then
      admit_slot := new_slot;
      admit_bitmap := cell_bitmap;
    end;
  elsif ADMIT_IN_REGISTER then
    admit := input_valid & !input_waited;
    if admit then
      admit_slot := input_slot;
      admit_bitmap := input_bitmap;
    end;
  else
    admit := bank_write;
    if bank_write then
      admit_slot := input_slot;
      admit_bitmap := input_bitmap;
    end;
  end;

  -- REFILL, YIELDING TO A BANK WRITE
  start_refill := !bank_write & queue_count > 0
                  & window_count + (refill_valid ? 1 : 0) < WINDOW_DEPTH;
  if REFILL_ON_EMPTY then
    start_refill := start_refill & refill_request;
  end;
  if start_refill then
    if !live[queue[0]] then
      error "read before its write reached the banks";
    end;
  end;

  -- PICK
  if PICK_PAST_WAIT then
    pick := room;
  elsif PICK_EVERY_CYCLE then
    pick := room & !(input_valid & read_valid);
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
    if FREE_AT_FIRST_READ then
      first := forall d: Dest do
                 window[winner].bitmap[d] = bitmap_bank[picked_slot][d]
               end;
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
  -- entry in this cycle does not let the cell in.
  straight_in := admit & queue_count = 0 & window_count < WINDOW_DEPTH;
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
    kept[kept_count].slot := admit_slot;
    kept[kept_count].bitmap := admit_bitmap;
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
  if admit & !straight_in then
    if queue_count = SLOT_COUNT then
      error "slot queue overflow";
    end;
    queue[queue_count] := admit_slot;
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

  -- SLOT RETURN
  free_next := free_valid;
  if free_valid then
    free_map[free_slot] := true;
  end;
  if FREE_AT_FIRST_READ then
    free_valid := read_valid & read_first;
  else
    free_valid := read_valid & read_final;
  end;
  if free_valid then
    free_slot := read_slot;
  else
    undefine free_slot;
  end;

  -- READ STAGE
  read_valid := pick;
  if pick then
    read_slot := picked_slot;
    read_subset := subset;
    read_final := final;
    if FREE_AT_FIRST_READ then
      read_first := first;
    end;
  else
    undefine read_slot;
    undefine read_subset;
    undefine read_final;
    undefine read_first;
  end;

  -- INPUT REGISTER
  -- The register holds one write, so a write that arrives while another
  -- waits would overwrite it.
  if arrive then
    if input_valid & !bank_write then
      error "write arrives while another waits";
    end;
    free_map[new_slot] := false;
    input_valid := true;
    input_slot := new_slot;
    input_bitmap := cell_bitmap;
    input_waited := false;
    for d: Dest do
      if cell_bitmap[d] then
        pending[d][pending_count[d]] := new_slot;
        pending_count[d] := pending_count[d] + 1;
      end;
    end;
  elsif input_valid & !bank_write then
    input_waited := true;
  else
    input_valid := false;
    undefine input_slot;
    undefine input_bitmap;
    undefine input_waited;
  end;

  -- TOP COUNT
  top_count := top_count + (arrive ? 1 : 0) - (free_pulse ? 1 : 0);
  free_pulse := free_next;
  wrote := arrive;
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
