const
  QUEUE: 3;                -- queue entries, the fewest at which frees collide
  CHUNKS: 2;               -- program chunks
  PAGE: 2;                 -- DATA flits per PROGRAM
  LIMIT: 3;                -- credit limit, receive-buffer flits
  TAGS: 8;
  RESETS: 1;

  ORDER_RULE: true;        -- host sends every DATA of a PROGRAM before its next COMMAND
  PROTOCOL_IS_ERROR: false;  -- set in a run that shows what a broken order costs

  -- An aborted PROGRAM gives its chunk back when its STATUS leaves, in order
  -- with every other free. Freeing it at the abort can meet another free in
  -- the same cycle on the single chunk_freed pulse. The Makefile clears this
  -- in a run that must fail.
  FREE_AT_STATUS: true;

type
  Tag: 0..TAGS-1;
  Index: 0..PAGE-1;
  Count: 0..PAGE;
  Chunk: 0..CHUNKS-1;
  Position: 0..QUEUE-1;
  Kind: enum {COMMAND, DATA};
  Op: enum {PROGRAM, READ};
  Send: enum {SEND_NONE, SEND_PROGRAM, SEND_READ, SEND_DATA, SEND_STRAY};
  Phase: enum {WAIT_DATA, READY, BUSY, DONE};
  Code: enum {OK, PROTOCOL};

  Flit: record
    kind: Kind;
    op: Op;                        -- COMMAND
    tag: Tag;
    index: Index;                  -- DATA
  end;

  Entry: record
    op: Op;
    tag: Tag;
    phase: Phase;
    code: Code;
    chunk: Chunk;                  -- PROGRAM, until freed
    received: Count;               -- PROGRAM
  end;

var
  -- host
  next_tag: Tag;
  data_left: Count;                -- DATA still owed for the last PROGRAM
  data_tag: Tag;
  credit: 0..LIMIT;                -- host's available credit, C[p] - S[p]
  expected_status: Tag;            -- ghost
  rule_broken: boolean;            -- ghost

  -- receive buffer
  list: array [0..LIMIT-1] of Flit;
  fill: 0..LIMIT;
  free_entries: 0..QUEUE;
  free_chunks: 0..CHUNKS;

  -- dispatch, one register stage each way
  east: Flit;
  east_valid: boolean;
  entry_freed: boolean;
  chunk_freed: boolean;

  -- port engine
  queue: array [Position] of Entry;
  head: Position;
  entries: 0..QUEUE;
  chunk_used: array [Chunk] of boolean;
  read_chunk_used: boolean;

  resets_left: 0..RESETS;
  status_toggle: boolean;          -- ghost, flips on every STATUS

-- HELPERS

function tail(): Position;
begin
  return (head + entries - 1) % QUEUE;
end;

function waiting_for_data(): boolean;
begin
  return entries > 0 & queue[tail()].phase = WAIT_DATA;
end;

function chunks_held(): 0..CHUNKS;
var total: 0..CHUNKS;
begin
  total := 0;
  for c: Chunk do
    if chunk_used[c] then
      total := total + 1;
    end;
  end;
  return total;
end;

function program_in_flight(): 0..1;
begin
  if east_valid & east.kind = COMMAND & east.op = PROGRAM then
    return 1;
  end;
  return 0;
end;

function command_in_flight(): 0..1;
begin
  if east_valid & east.kind = COMMAND then
    return 1;
  end;
  return 0;
end;

function flag(b: boolean): 0..1;
begin
  if b then
    return 1;
  end;
  return 0;
end;

procedure reset_all();
begin
  next_tag := 0;
  data_left := 0;
  undefine data_tag;
  credit := LIMIT;
  expected_status := 0;
  rule_broken := false;

  undefine list;
  fill := 0;
  free_entries := QUEUE;
  free_chunks := CHUNKS;

  undefine east;
  east_valid := false;
  entry_freed := false;
  chunk_freed := false;

  undefine queue;
  head := 0;
  entries := 0;
  for c: Chunk do
    chunk_used[c] := false;
  end;
  read_chunk_used := false;
end;

startstate
begin
  reset_all();
  resets_left := RESETS;
  status_toggle := false;
end;

-- CYCLE

-- One rule is one clk_core cycle. The host's flit and the flash's
-- completion are the only free choices; every unit then steps from the
-- registers of the cycle before.
ruleset send: Send; flash_done: boolean do
  rule "cycle"
    (send = SEND_NONE
     | (credit > 0 & fill < LIMIT
        & (send = SEND_DATA -> data_left > 0)
        & (send = SEND_STRAY -> !ORDER_RULE & data_left = 0 & !isundefined(data_tag))
        & ((send = SEND_PROGRAM | send = SEND_READ) -> (data_left = 0 | !ORDER_RULE))))
  ==>
  var
    incoming: Flit;
    released: Flit;
    released_valid: boolean;
    frees: 0..2;
    entry_free: boolean;
    position: Position;
    chunk: Chunk;
    found: boolean;
  begin
    undefine incoming;
    undefine released;
    released_valid := false;
    frees := 0;
    entry_free := false;

    -- HOST SENDS
    switch send
    case SEND_PROGRAM, SEND_READ:
      incoming.kind := COMMAND;
      incoming.tag := next_tag;
      if send = SEND_PROGRAM then
        incoming.op := PROGRAM;
      else
        incoming.op := READ;
      end;
      if data_left > 0 then
        rule_broken := true;
      end;
      if send = SEND_PROGRAM then
        data_left := PAGE;
        data_tag := next_tag;
      else
        data_left := 0;
      end;
      next_tag := (next_tag + 1) % TAGS;
    case SEND_DATA:
      incoming.kind := DATA;
      incoming.tag := data_tag;
      incoming.index := PAGE - data_left;
      data_left := data_left - 1;
    case SEND_STRAY:
      incoming.kind := DATA;
      incoming.tag := data_tag;
      incoming.index := 0;
      rule_broken := true;
    else
    end;

    -- RECEIVE BUFFER
    -- Tokens returned last cycle are usable now.
    if entry_freed then
      free_entries := free_entries + 1;
    end;
    if chunk_freed then
      free_chunks := free_chunks + 1;
    end;

    if fill > 0 then
      if list[0].kind = DATA then
        released_valid := true;
      elsif free_entries > 0 & (list[0].op = READ | free_chunks > 0) then
        released_valid := true;
        free_entries := free_entries - 1;
        if list[0].op = PROGRAM then
          free_chunks := free_chunks - 1;
        end;
      end;
    end;
    if released_valid then
      released := list[0];
      for i := 1 to LIMIT-1 do
        list[i-1] := list[i];
      end;
      undefine list[LIMIT-1];
      fill := fill - 1;
      credit := credit + 1;
    end;

    if send != SEND_NONE then
      list[fill] := incoming;
      fill := fill + 1;
      credit := credit - 1;
    end;

    -- FLASH SIDE
    if entries > 0 then
      position := head;
      switch queue[position].phase
      case READY:
        if queue[position].op = PROGRAM then
          queue[position].phase := BUSY;
        elsif !read_chunk_used then
          read_chunk_used := true;
          queue[position].phase := BUSY;
        end;
      case BUSY:
        if flash_done then
          queue[position].phase := DONE;
          queue[position].code := OK;
        end;
      else
      end;
    end;

    -- STATUS OUT
    -- Read DATA is taken as gone with its STATUS.
    if entries > 0 & queue[head].phase = DONE then
      assert queue[head].tag = expected_status "STATUS out of command order";
      assert queue[head].code = OK | (rule_broken & !PROTOCOL_IS_ERROR)
        "PROTOCOL status";
      if queue[head].op = PROGRAM & !isundefined(queue[head].chunk) then
        assert chunk_used[queue[head].chunk] "chunk freed twice";
        chunk_used[queue[head].chunk] := false;
        frees := frees + 1;
      end;
      if queue[head].op = READ then
        read_chunk_used := false;
      end;
      undefine queue[head];
      head := (head + 1) % QUEUE;
      entries := entries - 1;
      entry_free := true;
      expected_status := (expected_status + 1) % TAGS;
      status_toggle := !status_toggle;
    end;

    -- PORT TAKES THE DISPATCHED FLIT
    if east_valid then
      if east.kind = COMMAND then
        if waiting_for_data() then
          position := tail();
          queue[position].phase := DONE;
          queue[position].code := PROTOCOL;
          if !FREE_AT_STATUS then
            chunk_used[queue[position].chunk] := false;
            undefine queue[position].chunk;
            frees := frees + 1;
          end;
        end;

        assert entries < QUEUE "command without a free queue entry";
        position := (head + entries) % QUEUE;
        entries := entries + 1;
        undefine queue[position];
        queue[position].op := east.op;
        queue[position].tag := east.tag;
        if east.op = PROGRAM then
          found := false;
          for c: Chunk do
            if !found & !chunk_used[c] then
              found := true;
              chunk := c;
            end;
          end;
          assert found "PROGRAM without a free chunk";
          chunk_used[chunk] := true;
          queue[position].chunk := chunk;
          queue[position].received := 0;
          queue[position].phase := WAIT_DATA;
        else
          queue[position].phase := READY;
        end;
      else
        if waiting_for_data() then
          position := tail();
          if east.tag = queue[position].tag & east.index = queue[position].received then
            queue[position].received := queue[position].received + 1;
            if queue[position].received = PAGE then
              queue[position].phase := READY;
            end;
          end;
        end;
      end;
    end;

    -- DISPATCH REGISTERS
    if released_valid then
      east := released;
    else
      undefine east;
    end;
    east_valid := released_valid;
    entry_freed := entry_free;
    assert frees <= 1 "two chunk frees in one cycle";
    chunk_freed := frees = 1;
  end;
end;

rule "link reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  reset_all();
end;

-- PROPERTIES

invariant "queue tokens conserved"
  free_entries + flag(entry_freed) + command_in_flight() + entries = QUEUE;

invariant "chunk tokens conserved"
  free_chunks + flag(chunk_freed) + program_in_flight() + chunks_held() = CHUNKS;

invariant "credits conserved"
  credit + fill = LIMIT;

liveness "STATUS returns again (even)" status_toggle;
liveness "STATUS returns again (odd)" !status_toggle;
