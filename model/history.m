-- Requantizer exponent history: read-modify-write pipeline of one lane, cycle by cycle

const
  ROWS : 3;            -- beats of a group, 12 in the design
  LATENCY : 2;         -- last beat to write built
  HISTORY_ROWS : 2;
  NIBBLES : 2;
  DEFAULT : 2;         -- true exponents are 0 or 1, so a default is never mistaken for one
  BYPASS_AT_RETURN : true;
  MERGE_FROM_BUFFER : true;

type
  row_t : 0..HISTORY_ROWS-1;
  nibble_t : 0..NIBBLES-1;
  index_t : 0..HISTORY_ROWS*NIBBLES-1;
  exp_t : 0..DEFAULT;
  true_t : 0..1;
  slot_t : 0..1;
  beat_t : 0..ROWS;
  wait_t : 0..LATENCY;
  row_data_t : array [nibble_t] of exp_t;

  group_t : record
    active : boolean;
    index : index_t;
    copy_ready : boolean;
    copy : row_data_t;
    rows_done : boolean;
    countdown : wait_t;
  end;

var
  memory : array [row_t] of row_data_t;
  row_valid : array [row_t] of boolean;
  truth : array [row_t] of row_data_t;

  -- one-entry write buffer
  buffer_valid : boolean;
  buffer_pending : boolean;
  buffer_row : row_t;
  buffer_data : row_data_t;

  -- read issued in the previous cycle
  read_valid : boolean;
  read_slot : slot_t;
  read_row : row_t;
  read_data : row_data_t;
  read_row_valid : boolean;
  read_issue_hit : boolean;
  read_issue_data : row_data_t;

  groups : array [slot_t] of group_t;
  beat : beat_t;
  current : slot_t;

function row_of(index : index_t) : row_t;
begin
  return index / NIBBLES;
end;

function nibble_of(index : index_t) : nibble_t;
begin
  return index % NIBBLES;
end;

procedure clear_group(slot : slot_t);
begin
  groups[slot].active := false;
  undefine groups[slot].index;
  groups[slot].copy_ready := false;
  undefine groups[slot].copy;
  groups[slot].rows_done := false;
  undefine groups[slot].countdown;
end;

procedure cycle(header : boolean; next_beat : boolean; index : index_t; exponent : true_t);
var
  data : row_data_t;
  slot : slot_t;
  found : boolean;
begin
  -- read data returns, bypass from the buffer
  if read_valid then
    if BYPASS_AT_RETURN & buffer_valid & buffer_row = read_row then
      data := buffer_data;
    elsif !BYPASS_AT_RETURN & read_issue_hit then
      data := read_issue_data;
    elsif read_row_valid then
      data := read_data;
    else
      for n : nibble_t do data[n] := DEFAULT; endfor;
    endif;
    for n : nibble_t do
      assert data[n] = truth[read_row][n] "read returns a stale exponent";
    endfor;
    groups[read_slot].copy := data;
    groups[read_slot].copy_ready := true;
    read_valid := false;
    undefine read_slot;
    undefine read_row;
    undefine read_data;
    undefine read_row_valid;
    read_issue_hit := false;
    undefine read_issue_data;
  endif;

  -- port: a header read wins, else the buffered write goes out
  if header then
    found := false;
    for s : slot_t do
      if !found & !groups[s].active then
        slot := s;
        found := true;
      endif;
    endfor;
    assert found "more than two groups in flight";
    groups[slot].active := true;
    groups[slot].index := index;
    read_valid := true;
    read_slot := slot;
    read_row := row_of(index);
    read_data := memory[row_of(index)];
    read_row_valid := row_valid[row_of(index)];
    read_issue_hit := buffer_valid & buffer_row = row_of(index);
    if read_issue_hit then
      read_issue_data := buffer_data;
    endif;
    if !row_valid[row_of(index)] then
      undefine read_data;
    endif;
  elsif buffer_pending then
    memory[buffer_row] := buffer_data;
    row_valid[buffer_row] := true;
    buffer_pending := false;
  endif;

  -- write built LATENCY cycles after the last beat
  for s : slot_t do
    if groups[s].active & groups[s].rows_done then
      if groups[s].countdown = 0 then
        assert groups[s].copy_ready "write built before its read returned";
        if MERGE_FROM_BUFFER & buffer_valid & buffer_row = row_of(groups[s].index) then
          data := buffer_data;
        else
          data := groups[s].copy;
        endif;
        data[nibble_of(groups[s].index)] := exponent;
        assert !(buffer_pending & buffer_row != row_of(groups[s].index)) "buffered write lost";
        buffer_valid := true;
        buffer_pending := true;
        buffer_row := row_of(groups[s].index);
        buffer_data := data;
        truth[row_of(groups[s].index)][nibble_of(groups[s].index)] := exponent;
        clear_group(s);
      else
        groups[s].countdown := groups[s].countdown - 1;
      endif;
    endif;
  endfor;

  -- beats of the group stream
  if header then
    current := slot;
    beat := 1;
  elsif next_beat then
    beat := beat + 1;
  endif;
  if (header | next_beat) & beat = ROWS then
    groups[current].rows_done := true;
    groups[current].countdown := LATENCY - 1;
    beat := 0;
    undefine current;
  endif;
end;

startstate
begin
  for r : row_t do
    undefine memory[r];
    row_valid[r] := false;
    for n : nibble_t do truth[r][n] := DEFAULT; endfor;
  endfor;
  buffer_valid := false;
  buffer_pending := false;
  undefine buffer_row;
  undefine buffer_data;
  read_valid := false;
  undefine read_slot;
  undefine read_row;
  undefine read_data;
  undefine read_row_valid;
  read_issue_hit := false;
  undefine read_issue_data;
  for s : slot_t do clear_group(s); endfor;
  beat := 0;
  undefine current;
end;

-- every cycle: idle, a header (row 0) or the next row
ruleset exponent : true_t do
  rule "idle"
    true ==> cycle(false, false, 0, exponent);
  endrule;

  rule "row"
    beat > 0 ==> cycle(false, true, 0, exponent);
  endrule;

  ruleset index : index_t do
    rule "header"
      beat = 0 ==> cycle(true, false, index, exponent);
    endrule;
  endruleset;
endruleset;

-- nothing written is lost: what a read would see equals the last exponent built
invariant "history holds every write"
  forall r : row_t do
    forall n : nibble_t do
      (buffer_valid & buffer_row = r -> buffer_data[n] = truth[r][n])
      & (!(buffer_valid & buffer_row = r) & row_valid[r] -> memory[r][n] = truth[r][n])
      & (!(buffer_valid & buffer_row = r) & !row_valid[r] -> truth[r][n] = DEFAULT)
    endforall
  endforall;
