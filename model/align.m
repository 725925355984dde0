-- Alignment buffer: local blocks, upstream group messages and tag matching, cycle by cycle

const
  BLOCK_PAIRS : 2;     -- 6 in the design
  RING_PAIRS : 5;      -- 512 in the design, not a whole number of blocks
  FIFO_DEPTH : 2;      -- whole blocks that fit the ring, 85 in the design
  SERIALS : 8;         -- block numbers are kept modulo SERIALS
  TAGS : 4;            -- local tags run through 0..TAGS-1
  GUARD_PAIRS : 0;     -- unmatched blocks this close ahead of the writer are dropped
  BOUND_GAPS : true;
  MAX_GAP : 0;         -- idle cycles allowed inside one upstream group, in all
  STALL : 2;           -- unpacker hold after a younger match
  DROP_OLDER : true;
  DISCARD_NEW : false; -- a write into the block being read discards the block being written

type
  pair_t : 0..RING_PAIRS-1;
  position_t : 0..BLOCK_PAIRS-1;
  serial_t : 0..SERIALS-1;
  tag_t : 0..TAGS-1;
  count_t : 0..2*BLOCK_PAIRS;
  row_t : 0..2*BLOCK_PAIRS;
  entry_t : 0..FIFO_DEPTH;
  gap_t : 0..MAX_GAP;
  stall_t : 0..STALL;

  slot_t : record
    serial : serial_t;
    position : position_t;
  end;

  block_t : record
    serial : serial_t;
    tag : tag_t;
    start : pair_t;
  end;

var
  ring : array [pair_t] of slot_t;

  -- tag FIFO, oldest first
  fifo : array [0..FIFO_DEPTH-1] of block_t;
  fifo_count : entry_t;

  -- block being written
  writing : boolean;
  write_block : block_t;
  write_samples : count_t;
  write_pair : pair_t;
  discarding : boolean;
  next_serial : serial_t;
  next_tag : tag_t;

  -- group being received and the matched block
  in_group : boolean;
  rows : row_t;
  gap : gap_t;
  stall : stall_t;
  matched : boolean;
  match_block : block_t;
  pairs_read : 0..BLOCK_PAIRS;
  last_match_valid : boolean;
  last_match : serial_t;

function ahead(origin : pair_t; target : pair_t) : 0..RING_PAIRS-1;
begin
  return (target + RING_PAIRS - origin) % RING_PAIRS;
end;

procedure remove_entry(position : entry_t);
begin
  for i : 0..FIFO_DEPTH-2 do
    if i >= position & i + 1 < fifo_count then
      fifo[i] := fifo[i + 1];
    endif;
  endfor;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];
end;

procedure read_pair();
var
  address : pair_t;
begin
  address := (match_block.start + pairs_read) % RING_PAIRS;
  assert !isundefined(ring[address].serial) "pair read before it was written";
  assert ring[address].serial = match_block.serial & ring[address].position = pairs_read
    "pair read holds another block's data";
  pairs_read := pairs_read + 1;
  if pairs_read = BLOCK_PAIRS then
    matched := false;
    undefine match_block;
    pairs_read := 0;
  endif;
end;

-- upstream message: header (row 0) with its tag and tag check
procedure header(tag : tag_t; check_ok : boolean);
var
  found : boolean;
  position : entry_t;
begin
  assert !in_group & !matched "header inside a group";
  in_group := true;
  rows := 1;
  gap := 0;
  found := false;
  if check_ok then
    for i : 0..FIFO_DEPTH-1 do
      if !found & i < fifo_count then
        if fifo[i].tag = tag then
          found := true;
          position := i;
        endif;
      endif;
    endfor;
  endif;
  if found then
    match_block := fifo[position];
    if last_match_valid then
      assert (match_block.serial + SERIALS - last_match) % SERIALS <= SERIALS / 2
        & match_block.serial != last_match "blocks added out of order";
    endif;
    last_match_valid := true;
    last_match := match_block.serial;
    for i : 0..FIFO_DEPTH-1 do
      if DROP_OLDER & i < position then
        remove_entry(0);
      endif;
    endfor;
    remove_entry(DROP_OLDER ? 0 : position);
    matched := true;
    pairs_read := 0;
    if position = 0 then
      read_pair();
    else
      stall := STALL;
    endif;
  endif;
end;

procedure row();
begin
  assert in_group "row outside a group";
  if matched & rows % 2 = 0 then
    read_pair();
  endif;
  rows := rows + 1;
  if rows = 2 * BLOCK_PAIRS then
    assert !matched "group ended before its block was read";
    in_group := false;
    rows := 0;
  endif;
end;

-- local sample; a new block starts after a full block or on a tag change
procedure sample(tag_change : boolean);
var
  address : pair_t;
  drop : boolean;
begin
  -- a partial block gives back its space and, in the model only, its serial number
  if writing & tag_change then
    write_pair := write_block.start;
    next_serial := write_block.serial;
    writing := false;
    discarding := false;
    undefine write_block;
  endif;
  if !writing then
    writing := true;
    write_block.serial := next_serial;
    write_block.tag := next_tag;
    write_block.start := write_pair;
    write_samples := 0;
    next_serial := (next_serial + 1) % SERIALS;
    next_tag := (next_tag + 1) % TAGS;

    -- the last match is forgotten once every block of its age is overwritten, so serials can wrap
    if last_match_valid then
      if (next_serial + SERIALS - last_match) % SERIALS >= SERIALS / 2 then
        last_match_valid := false;
        undefine last_match;
      endif;
    endif;
  endif;

  write_samples := write_samples + 1;
  if write_samples % 2 = 0 & DISCARD_NEW & matched & !discarding then
    for j : position_t do
      if j >= pairs_read & (match_block.start + j) % RING_PAIRS = write_pair then
        discarding := true;
        write_pair := write_block.start;
      endif;
    endfor;
  endif;
  if write_samples % 2 = 0 & !discarding then
    address := write_pair;

    -- a held block in the way, or within the guard, is dropped, oldest first
    drop := true;
    while drop & fifo_count > 0 do
      drop := false;
      for j : position_t do
        if ahead(address, (fifo[0].start + j) % RING_PAIRS) <= GUARD_PAIRS then
          drop := true;
        endif;
      endfor;
      if drop then
        remove_entry(0);
      endif;
    endwhile;
    for i : 0..FIFO_DEPTH-1 do
      if i < fifo_count then
        for j : position_t do
          assert (fifo[i].start + j) % RING_PAIRS != address "write into a younger held block";
        endfor;
      endif;
    endfor;

    if matched then
      for j : position_t do
        if j >= pairs_read then
          assert (match_block.start + j) % RING_PAIRS != address "pair overwritten before it was read";
        endif;
      endfor;
    endif;

    ring[address].serial := write_block.serial;
    ring[address].position := write_samples / 2 - 1;
    write_pair := (write_pair + 1) % RING_PAIRS;
  endif;

  if write_samples = 2 * BLOCK_PAIRS & discarding then
    next_serial := write_block.serial;
    discarding := false;
    writing := false;
    undefine write_block;
    undefine write_samples;
  elsif write_samples = 2 * BLOCK_PAIRS then
    assert fifo_count < FIFO_DEPTH "tag FIFO full";
    fifo[fifo_count] := write_block;
    fifo_count := fifo_count + 1;
    writing := false;
    undefine write_block;
    undefine write_samples;
  endif;
end;

-- one core cycle: the upstream message is taken before the local sample
procedure cycle(message : 0..3; tag : tag_t; check_ok : boolean; local : 0..2);
begin
  if stall > 0 then
    assert message = 0 "message during the unpacker hold";
    stall := stall - 1;
    if stall = 0 then
      read_pair();
    endif;
  elsif message = 1 then
    header(tag, check_ok);
  elsif message = 2 then
    row();
  elsif message = 3 then
    assert !in_group "end of frame inside a group";
  elsif in_group & BOUND_GAPS then
    gap := gap + 1;
  endif;
  if local > 0 then
    sample(local = 2);
  endif;
end;

startstate
begin
  for p : pair_t do undefine ring[p]; endfor;
  for i : 0..FIFO_DEPTH-1 do undefine fifo[i]; endfor;
  fifo_count := 0;
  writing := false;
  undefine write_block;
  undefine write_samples;
  write_pair := 0;
  discarding := false;
  next_serial := 0;
  next_tag := 0;
  in_group := false;
  rows := 0;
  gap := 0;
  stall := 0;
  matched := false;
  undefine match_block;
  pairs_read := 0;
  last_match_valid := false;
  undefine last_match;
end;

-- local: 0 idle, 1 sample, 2 sample with a new tag (ends a partial block)
ruleset local : 0..2 do
  rule "idle"
    (stall > 0 | !in_group | !BOUND_GAPS | gap < MAX_GAP) & (local != 2 | writing)
    ==> cycle(0, 0, true, local);
  endrule;

  rule "row"
    in_group & stall = 0 & (local != 2 | writing)
    ==> cycle(2, 0, true, local);
  endrule;

  rule "end of frame"
    !in_group & stall = 0 & (local != 2 | writing)
    ==> cycle(3, 0, true, local);
  endrule;

  ruleset tag : tag_t; check_ok : boolean do
    rule "header"
      !in_group & stall = 0 & (local != 2 | writing)
      ==> cycle(1, tag, check_ok, local);
    endrule;
  endruleset;
endruleset;

invariant "held blocks are intact and in order"
  forall i : 0..FIFO_DEPTH-1 do
    i < fifo_count ->
      (forall j : position_t do
         ring[(fifo[i].start + j) % RING_PAIRS].serial = fifo[i].serial
         & ring[(fifo[i].start + j) % RING_PAIRS].position = j
       endforall)
      & (i + 1 < fifo_count -> (fifo[i + 1].serial + SERIALS - fifo[i].serial) % SERIALS <= SERIALS / 2)
  endforall;
