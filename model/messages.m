-- SIZES
const
  CONNECTIONS : 1;
  SEQUENCE_SPACE : 8;
  ENGINE_WINDOW : 2;          -- ADVERTISED_WINDOW
  HOST_ROOM : 1;              -- host receive buffer, its window
  WINDOW_MAX : 1;
  SLOTS : 2;
  QUEUE_DEPTH : 1;
  WRITE_ENTRIES : 1;
  PAYLOAD_ROOM : 1;
  RESPONSE_ROOM : 1;          -- read_buffer and reply room, reserved at issue
  LINK_DEPTH : 1;
  HOST_PENDING : 1;
  RETRY_LIMIT : 2;
  REPLAY_BOUND : 2;
  REOPEN_HOST_FIRST : 3;
  REOPEN_ENGINE_FIRST : 5;
  DISRUPTIONS : 1;            -- core resets and software closes in one run
  WRITES : true;

-- RULE SWITCHES
-- Each switch set to false brings back a rule that an earlier draft had, so
-- that the checker shows its counterexample again.
  WRAP_COMPARE : true;        -- false: apply an acknowledge when a <= snd_nxt
  NAK_REPLAY_ONLY : true;     -- false: every duplicate acknowledge replays
  WINDOW_PROBE : true;        -- false: nothing is sent at window 0
  STALE_COMPLETION_DROP : true; -- false: fabric_port forgets its counts at core reset
  COMMAND_WINDOW : true;      -- false: a command needs only a queue entry

type
  sequence : 0..SEQUENCE_SPACE-1;
  connection : 0..CONNECTIONS-1;
  window_value : 0..WINDOW_MAX;
  retry_count : 0..RETRY_LIMIT;
  opcode : enum { CMD_READ, CMD_WRITE, DATA_WRITE, DATA_READ, REPLY, ACK, NAK };

  frame : record
    opcode : opcode;
    conn : connection;
    seq : sequence;           -- undefined in ACK and NAK
    ack : sequence;
    window : window_value;    -- host frames only
    tag : sequence;           -- sequence of the command, undefined in ACK and NAK
  end;

  link : record
    count : 0..LINK_DEPTH;
    entry : array [0..LINK_DEPTH-1] of frame;
  end;

  pending_command : record
    opcode : opcode;
    tag : sequence;
  end;

  host_connection : record
    open : boolean;
    rcv_nxt : sequence;
    snd_una : sequence;
    snd_nxt : sequence;
    nak_sent : boolean;
    nak_replayed : boolean;
    retries : retry_count;
    replay_next : sequence;   -- undefined when no replay runs
    ack_owed : boolean;
    nak_owed : boolean;
    store : array [sequence] of frame;
    waiting : 0..HOST_PENDING;
    pending : array [0..HOST_PENDING-1] of pending_command;
    buffered : 0..HOST_ROOM;
    advertised : window_value;
    data_due : boolean;
    write_tag : sequence;     -- undefined unless data_due
  end;

  engine_connection : record
    open : boolean;
    closing : boolean;
    rcv_nxt : sequence;
    snd_una : sequence;
    snd_nxt : sequence;
    nak_sent : boolean;
    nak_replayed : boolean;
    peer_window : window_value;
    retries : retry_count;
    replay_next : sequence;
    ack_owed : boolean;
    nak_owed : boolean;
    write_open : boolean;
  end;

  slot_entry : record
    conn : connection;
    seq : sequence;
    opcode : opcode;
    tag : sequence;
  end;

  command_entry : record
    conn : connection;
    opcode : opcode;
    tag : sequence;
  end;

  write_entry : record
    conn : connection;
    tag : sequence;
    committed : boolean;
  end;

  job : record
    conn : connection;
    opcode : opcode;          -- DATA_READ or REPLY
    tag : sequence;
    stale : boolean;          -- issued before a core reset
  end;

var
  to_engine : link;
  to_host : link;
  host : array [connection] of host_connection;
  engine : array [connection] of engine_connection;
  slots : array [0..SLOTS-1] of slot_entry;
  queue_count : 0..QUEUE_DEPTH;
  queue : array [0..QUEUE_DEPTH-1] of command_entry;
  writes : array [0..WRITE_ENTRIES-1] of write_entry;
  commit_count : 0..WRITE_ENTRIES;
  commits : array [0..WRITE_ENTRIES-1] of 0..WRITE_ENTRIES-1;
  payload_used : 0..PAYLOAD_ROOM;
  fabric_count : 0..RESPONSE_ROOM;
  fabric : array [0..RESPONSE_ROOM-1] of job;
  issued_count : 0..RESPONSE_ROOM;
  issued : array [0..RESPONSE_ROOM-1] of job;
  response_count : 0..RESPONSE_ROOM;
  responses : array [0..RESPONSE_ROOM-1] of job;

  -- checker state, not hardware
  lost : array [connection] of boolean;
  replays : 0..REPLAY_BOUND+1;
  disruptions : 0..DISRUPTIONS;

-- SEQUENCE ARITHMETIC
function advance(s : sequence; n : 0..SEQUENCE_SPACE) : sequence;
begin
  return (s + n) % SEQUENCE_SPACE;
end;

function distance(low : sequence; high : sequence) : sequence;
begin
  return (high + SEQUENCE_SPACE - low) % SEQUENCE_SPACE;
end;

function within(s : sequence; low : sequence; high : sequence) : boolean;
begin
  return distance(low, s) <= distance(low, high);
end;

function ahead(s : sequence; expected : sequence) : boolean;
begin
  return s != expected & distance(expected, s) < SEQUENCE_SPACE / 2;
end;

function max_one(w : window_value) : window_value;
begin
  if w = 0 then
    return 1;
  endif;
  return w;
end;

-- LINK
-- DATA_READ frames whose reads are issued and that are not yet sent
function reads_pending(c : connection) : 0..2*RESPONSE_ROOM;
var
  n : 0..2*RESPONSE_ROOM;
begin
  n := 0;
  for i := 0 to RESPONSE_ROOM - 1 do
    if i < issued_count then
      if issued[i].conn = c & issued[i].opcode = DATA_READ then
        n := n + 1;
      endif;
    endif;
    if i < response_count then
      if responses[i].conn = c & responses[i].opcode = DATA_READ then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

-- the window covers the frames sent and the reads issued
function window_fits(c : connection) : boolean;
begin
  if WINDOW_PROBE then
    return distance(engine[c].snd_una, engine[c].snd_nxt) + reads_pending(c) < max_one(engine[c].peer_window);
  else
    return distance(engine[c].snd_una, engine[c].snd_nxt) + reads_pending(c) < engine[c].peer_window;
  endif;
end;

-- frames still owed: reads queued, issued or waiting, writes open or in
-- flight, REPLYs waiting. A write command sits in the queue only until the
-- translator takes it, and its table entry already counts it.
function frames_owed(c : connection) : 0..QUEUE_DEPTH+WRITE_ENTRIES+2*RESPONSE_ROOM;
var
  n : 0..QUEUE_DEPTH+WRITE_ENTRIES+2*RESPONSE_ROOM;
begin
  n := 0;
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < queue_count then
      if queue[i].conn = c & queue[i].opcode = CMD_READ then
        n := n + 1;
      endif;
    endif;
  endfor;
  for i := 0 to WRITE_ENTRIES - 1 do
    if !isundefined(writes[i].conn) then
      if writes[i].conn = c then
        n := n + 1;
      endif;
    endif;
  endfor;
  for i := 0 to RESPONSE_ROOM - 1 do
    if i < issued_count then
      if issued[i].conn = c then
        n := n + 1;
      endif;
    endif;
    if i < response_count then
      if responses[i].conn = c then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

-- a command fits the window of its own header beside the frames sent and
-- those owed, taken after its acknowledge is applied
function command_fits(c : connection; w : window_value) : boolean;
begin
  return !COMMAND_WINDOW
         | distance(engine[c].snd_una, engine[c].snd_nxt) + frames_owed(c) < max_one(w);
end;

procedure push(var l : link; f : frame);
begin
  assert l.count < LINK_DEPTH "link overflow";
  l.entry[l.count] := f;
  l.count := l.count + 1;
end;

procedure pop(var l : link);
begin
  for i := 0 to LINK_DEPTH - 1 do
    if i + 1 < LINK_DEPTH then
      l.entry[i] := l.entry[i + 1];
    endif;
  endfor;
  undefine l.entry[LINK_DEPTH - 1];
  l.count := l.count - 1;
end;

function link_has(l : link; c : connection) : boolean;
begin
  for i := 0 to LINK_DEPTH - 1 do
    if i < l.count then
      if l.entry[i].conn = c then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

procedure note_replay();
begin
  if replays <= REPLAY_BOUND then
    replays := replays + 1;
  endif;
end;

procedure note_loss(c : connection);
begin
  lost[c] := true;
  replays := 0;
end;

-- timeouts are longer than a round trip, so a timer only expires once
-- everything owed on the connection has arrived or been lost
function quiet(c : connection) : boolean;
begin
  return !link_has(to_engine, c) & !link_has(to_host, c)
         & !host[c].ack_owed & !host[c].nak_owed
         & !engine[c].ack_owed & !engine[c].nak_owed;
end;

-- ENGINE TABLES
function free_slot() : 0..SLOTS;
begin
  for i := 0 to SLOTS - 1 do
    if isundefined(slots[i].conn) then
      return i;
    endif;
  endfor;
  return SLOTS;
end;

function free_write() : 0..WRITE_ENTRIES;
begin
  for i := 0 to WRITE_ENTRIES - 1 do
    if isundefined(writes[i].conn) then
      return i;
    endif;
  endfor;
  return WRITE_ENTRIES;
end;

function open_write(c : connection) : 0..WRITE_ENTRIES;
begin
  for i := 0 to WRITE_ENTRIES - 1 do
    if !isundefined(writes[i].conn) then
      if writes[i].conn = c & !writes[i].committed then
        return i;
      endif;
    endif;
  endfor;
  return WRITE_ENTRIES;
end;

function engine_owns(c : connection) : boolean;
begin
  for i := 0 to SLOTS - 1 do
    if !isundefined(slots[i].conn) then
      if slots[i].conn = c then return true; endif;
    endif;
  endfor;
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < queue_count then
      if queue[i].conn = c then return true; endif;
    endif;
  endfor;
  for i := 0 to WRITE_ENTRIES - 1 do
    if !isundefined(writes[i].conn) then
      if writes[i].conn = c then return true; endif;
    endif;
  endfor;
  for i := 0 to RESPONSE_ROOM - 1 do
    if i < fabric_count then
      if fabric[i].conn = c & !fabric[i].stale then return true; endif;
    endif;
    if i < response_count then
      if responses[i].conn = c then return true; endif;
    endif;
  endfor;
  return false;
end;

procedure slot_free_below(c : connection; a : sequence);
begin
  for i := 0 to SLOTS - 1 do
    if !isundefined(slots[i].conn) then
      if slots[i].conn = c & distance(engine[c].snd_una, slots[i].seq) < distance(engine[c].snd_una, a) then
        undefine slots[i];
      endif;
    endif;
  endfor;
end;

-- ENGINE ACKNOWLEDGE
procedure engine_apply_ack(c : connection; f : frame);
var
  applied : boolean;
begin
  alias e : engine[c] do
    if WRAP_COMPARE then
      applied := within(f.ack, e.snd_una, e.snd_nxt);
    else
      applied := f.ack <= e.snd_nxt;
    endif;
    if applied then
      if f.ack != e.snd_una then
        slot_free_below(c, f.ack);
        e.snd_una := f.ack;
        e.retries := 0;
        e.nak_replayed := false;
        if !isundefined(e.replay_next) then
          if e.snd_una = e.snd_nxt then
            undefine e.replay_next;
          elsif distance(e.snd_una, e.replay_next) > distance(e.snd_una, e.snd_nxt) then
            e.replay_next := e.snd_una;
          endif;
        endif;
      elsif !NAK_REPLAY_ONLY & e.snd_una != e.snd_nxt & isundefined(e.replay_next) then
        e.replay_next := e.snd_una;
        note_replay();
      endif;
      e.peer_window := f.window;
    endif;
  endalias;
end;

-- ENGINE CLOSE
procedure engine_close(c : connection);
var
  kept : 0..QUEUE_DEPTH;
begin
  alias e : engine[c] do
    e.open := false;
    e.closing := true;
    e.ack_owed := false;
    e.nak_owed := false;
    e.write_open := false;
    undefine e.replay_next;
  endalias;

  for i := 0 to SLOTS - 1 do
    if !isundefined(slots[i].conn) then
      if slots[i].conn = c then undefine slots[i]; endif;
    endif;
  endfor;

  kept := 0;
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < queue_count then
      if queue[i].conn != c then
        queue[kept] := queue[i];
        kept := kept + 1;
      endif;
    endif;
  endfor;
  for i := 0 to QUEUE_DEPTH - 1 do
    if i >= kept then undefine queue[i]; endif;
  endfor;
  queue_count := kept;

  -- a committed write still goes out, so payload_buffer is read in order
  for i := 0 to WRITE_ENTRIES - 1 do
    if !isundefined(writes[i].conn) then
      if writes[i].conn = c & !writes[i].committed then
        undefine writes[i];
      endif;
    endif;
  endfor;
end;

procedure engine_reset_tables();
begin
  undefine slots;
  queue_count := 0;
  undefine queue;
  undefine writes;
  commit_count := 0;
  undefine commits;
  payload_used := 0;
  issued_count := 0;
  undefine issued;
  response_count := 0;
  undefine responses;
end;

-- HOST PROCEDURES
procedure host_close(c : connection);
begin
  alias h : host[c] do
    h.open := false;
    undefine h.rcv_nxt;
    undefine h.snd_una;
    undefine h.snd_nxt;
    h.nak_sent := false;
    h.nak_replayed := false;
    h.retries := 0;
    undefine h.replay_next;
    h.ack_owed := false;
    h.nak_owed := false;
    undefine h.store;
    h.waiting := 0;
    undefine h.pending;
    h.buffered := 0;
    h.advertised := HOST_ROOM;
    h.data_due := false;
    undefine h.write_tag;
  endalias;
end;

procedure host_open(c : connection; host_first : sequence; engine_first : sequence);
begin
  host_close(c);
  alias h : host[c] do
    h.open := true;
    h.rcv_nxt := engine_first;
    h.snd_una := host_first;
    h.snd_nxt := host_first;
  endalias;
end;

procedure engine_open(c : connection; host_first : sequence; engine_first : sequence);
begin
  alias e : engine[c] do
    e.open := true;
    e.closing := false;
    e.rcv_nxt := host_first;
    e.snd_una := engine_first;
    e.snd_nxt := engine_first;
    e.nak_sent := false;
    e.nak_replayed := false;
    e.peer_window := HOST_ROOM;
    e.retries := 0;
    undefine e.replay_next;
    e.ack_owed := false;
    e.nak_owed := false;
    e.write_open := false;
  endalias;
end;

procedure host_apply_ack(c : connection; a : sequence);
begin
  alias h : host[c] do
    if within(a, h.snd_una, h.snd_nxt) & a != h.snd_una then
      while h.snd_una != a do
        undefine h.store[h.snd_una];
        h.snd_una := advance(h.snd_una, 1);
      endwhile;
      h.retries := 0;
      h.nak_replayed := false;
      if !isundefined(h.replay_next) then
        if h.snd_una = h.snd_nxt then
          undefine h.replay_next;
        elsif distance(h.snd_una, h.replay_next) > distance(h.snd_una, h.snd_nxt) then
          h.replay_next := h.snd_una;
        endif;
      endif;
    endif;
  endalias;
end;

procedure host_take_response(c : connection; f : frame);
var
  found : 0..HOST_PENDING;
begin
  alias h : host[c] do
    found := HOST_PENDING;
    for i := 0 to HOST_PENDING - 1 do
      if i < h.waiting & found = HOST_PENDING then
        if h.pending[i].tag = f.tag then
          found := i;
        endif;
      endif;
    endfor;
    assert found < HOST_PENDING "response for no pending command";
    if f.opcode = DATA_READ then
      assert h.pending[found].opcode = CMD_READ "read data for a write";
    else
      assert h.pending[found].opcode = CMD_WRITE "reply for a read";
    endif;
    for i := 0 to HOST_PENDING - 1 do
      if i >= found & i + 1 < HOST_PENDING then
        h.pending[i] := h.pending[i + 1];
      endif;
    endfor;
    undefine h.pending[HOST_PENDING - 1];
    h.waiting := h.waiting - 1;
  endalias;
end;

-- START
startstate "open at the wrap"
begin
  undefine to_engine;
  undefine to_host;
  to_engine.count := 0;
  to_host.count := 0;
  engine_reset_tables();
  fabric_count := 0;
  undefine fabric;
  replays := 0;
  disruptions := 0;
  for c : connection do
    lost[c] := false;
    host_open(c, SEQUENCE_SPACE - 2, SEQUENCE_SPACE - 1);
    engine_open(c, SEQUENCE_SPACE - 2, SEQUENCE_SPACE - 1);
  endfor;
end;

-- HOST RULES
ruleset c : connection do

  ruleset op : opcode do
    rule "host sends a command"
      (op = CMD_READ | (op = CMD_WRITE & WRITES))
      & host[c].open & !host[c].data_due
      & host[c].waiting < HOST_PENDING
      & distance(host[c].snd_una, host[c].snd_nxt) < ENGINE_WINDOW
      & isundefined(host[c].replay_next)
      & to_engine.count < LINK_DEPTH
    ==>
    var
      f : frame;
    begin
      alias h : host[c] do
        undefine f;
        f.opcode := op;
        f.conn := c;
        f.seq := h.snd_nxt;
        f.ack := h.rcv_nxt;
        f.window := HOST_ROOM - h.buffered;
        f.tag := h.snd_nxt;
        h.store[h.snd_nxt] := f;
        h.pending[h.waiting].opcode := op;
        h.pending[h.waiting].tag := h.snd_nxt;
        h.waiting := h.waiting + 1;
        if op = CMD_WRITE then
          h.data_due := true;
          h.write_tag := h.snd_nxt;
        endif;
        h.snd_nxt := advance(h.snd_nxt, 1);
        h.ack_owed := false;
        h.advertised := f.window;
        push(to_engine, f);
      endalias;
    end;
  end;

  rule "host sends write data"
    host[c].open & host[c].data_due
    & distance(host[c].snd_una, host[c].snd_nxt) < ENGINE_WINDOW
    & isundefined(host[c].replay_next)
    & to_engine.count < LINK_DEPTH
  ==>
  var
    f : frame;
  begin
    alias h : host[c] do
      undefine f;
      f.opcode := DATA_WRITE;
      f.conn := c;
      f.seq := h.snd_nxt;
      f.ack := h.rcv_nxt;
      f.window := HOST_ROOM - h.buffered;
      f.tag := h.write_tag;
      h.store[h.snd_nxt] := f;
      h.data_due := false;
      undefine h.write_tag;
      h.snd_nxt := advance(h.snd_nxt, 1);
      h.ack_owed := false;
      h.advertised := f.window;
      push(to_engine, f);
    endalias;
  end;

  -- a host replay resends the stored frame, old acknowledge and window included
  rule "host replays a frame"
    host[c].open & !isundefined(host[c].replay_next) & to_engine.count < LINK_DEPTH
  ==>
  begin
    alias h : host[c] do
      push(to_engine, h.store[h.replay_next]);
      h.replay_next := advance(h.replay_next, 1);
      if h.replay_next = h.snd_nxt then
        undefine h.replay_next;
      endif;
    endalias;
  end;

  rule "host sends an answer"
    host[c].open & (host[c].ack_owed | host[c].nak_owed) & to_engine.count < LINK_DEPTH
  ==>
  var
    f : frame;
  begin
    alias h : host[c] do
      undefine f;
      if h.nak_owed then
        f.opcode := NAK;
      else
        f.opcode := ACK;
      endif;
      f.conn := c;
      f.ack := h.rcv_nxt;
      f.window := HOST_ROOM - h.buffered;
      h.ack_owed := false;
      h.nak_owed := false;
      h.advertised := f.window;
      push(to_engine, f);
    endalias;
  end;

  rule "host consumer takes a response"
    host[c].open & host[c].buffered > 0
  ==>
  begin
    alias h : host[c] do
      h.buffered := h.buffered - 1;
      if h.advertised = 0 then
        h.ack_owed := true;
      endif;
    endalias;
  end;

  rule "host timer expires"
    host[c].open & host[c].snd_una != host[c].snd_nxt
    & isundefined(host[c].replay_next) & quiet(c)
  ==>
  begin
    alias h : host[c] do
      if h.retries + 1 = RETRY_LIMIT then
        assert lost[c] | engine[c].closing | !engine[c].open | h.buffered = HOST_ROOM
          "host gives up on a lossless link";
        host_close(c);
      else
        h.retries := h.retries + 1;
        h.replay_next := h.snd_una;
        note_replay();
      endif;
    endalias;
  end;

  -- The host needs this after a core reset. Its commands were acknowledged,
  -- so nothing is outstanding, and a closed connection sends nothing. The
  -- timeout is taken to be longer than any answer of an open engine.
  rule "host command timer expires"
    host[c].open & host[c].waiting > 0 & host[c].snd_una = host[c].snd_nxt
    & !host[c].data_due & quiet(c) & !engine[c].open
  ==>
  begin
    note_loss(c);
    host_close(c);
  end;

  rule "host receives"
    to_host.count > 0 & to_host.entry[0].conn = c
  ==>
  var
    f : frame;
  begin
    f := to_host.entry[0];
    pop(to_host);
    alias h : host[c] do
      if h.open then
        host_apply_ack(c, f.ack);
        switch f.opcode
        case NAK:
          if f.ack = h.snd_una & h.snd_una != h.snd_nxt & !h.nak_replayed then
            h.nak_replayed := true;
            h.replay_next := h.snd_una;
            note_replay();
          endif;
        case ACK:
        case DATA_READ, REPLY:
          if f.seq = h.rcv_nxt then
            if h.buffered < HOST_ROOM then
              host_take_response(c, f);
              h.buffered := h.buffered + 1;
              h.rcv_nxt := advance(h.rcv_nxt, 1);
              h.nak_sent := false;
              h.ack_owed := true;
            else
              note_loss(c);
              h.ack_owed := true;
            endif;
          elsif ahead(f.seq, h.rcv_nxt) then
            assert distance(h.rcv_nxt, f.seq) < WINDOW_MAX "engine frame beyond the window";
            if !h.nak_sent then
              h.nak_sent := true;
              h.nak_owed := true;
            endif;
          else
            h.ack_owed := true;
          endif;
        else
          error "host received a host opcode";
        endswitch;
      endif;
    endalias;
  end;

-- ENGINE RULES
  rule "engine receives"
    to_engine.count > 0 & to_engine.entry[0].conn = c
  ==>
  var
    f : frame;
    entry : 0..WRITE_ENTRIES;
  begin
    f := to_engine.entry[0];
    pop(to_engine);
    alias e : engine[c] do
      if e.open then
        engine_apply_ack(c, f);
        switch f.opcode
        case NAK:
          if f.ack = e.snd_una & e.snd_una != e.snd_nxt & !e.nak_replayed then
            e.nak_replayed := true;
            e.replay_next := e.snd_una;
            note_replay();
          endif;
        case ACK:
        case CMD_READ, CMD_WRITE, DATA_WRITE:
          if f.seq = e.rcv_nxt then
            if f.opcode = DATA_WRITE then
              entry := open_write(c);
              assert e.write_open & entry < WRITE_ENTRIES "write data with no open write";
              assert writes[entry].tag = f.tag "write data for another command";
              if payload_used < PAYLOAD_ROOM & commit_count < WRITE_ENTRIES then
                payload_used := payload_used + 1;
                writes[entry].committed := true;
                commits[commit_count] := entry;
                commit_count := commit_count + 1;
                e.write_open := false;
                e.rcv_nxt := advance(e.rcv_nxt, 1);
                e.nak_sent := false;
                e.ack_owed := true;
              else
                note_loss(c);
                e.ack_owed := true;
              endif;
            elsif queue_count < QUEUE_DEPTH & command_fits(c, f.window)
                  & (f.opcode = CMD_READ | (!e.write_open & free_write() < WRITE_ENTRIES)) then
              queue[queue_count].conn := c;
              queue[queue_count].opcode := f.opcode;
              queue[queue_count].tag := f.tag;
              queue_count := queue_count + 1;
              if f.opcode = CMD_WRITE then
                entry := free_write();
                writes[entry].conn := c;
                writes[entry].tag := f.tag;
                writes[entry].committed := false;
                e.write_open := true;
              endif;
              e.rcv_nxt := advance(e.rcv_nxt, 1);
              e.nak_sent := false;
              e.ack_owed := true;
            else
              note_loss(c);
              e.ack_owed := true;
            endif;
          elsif ahead(f.seq, e.rcv_nxt) then
            assert distance(e.rcv_nxt, f.seq) < ENGINE_WINDOW "host frame beyond the window";
            if !e.nak_sent then
              e.nak_sent := true;
              e.nak_owed := true;
            endif;
          else
            e.ack_owed := true;
          endif;
        else
          error "engine received an engine opcode";
        endswitch;
      endif;
    endalias;
  end;

  rule "engine sends an answer"
    engine[c].open & (engine[c].ack_owed | engine[c].nak_owed) & to_host.count < LINK_DEPTH
  ==>
  var
    f : frame;
  begin
    alias e : engine[c] do
      undefine f;
      if e.nak_owed then
        f.opcode := NAK;
      else
        f.opcode := ACK;
      endif;
      f.conn := c;
      f.ack := e.rcv_nxt;
      e.ack_owed := false;
      e.nak_owed := false;
      push(to_host, f);
    endalias;
  end;

  rule "engine replays a frame"
    engine[c].open & !isundefined(engine[c].replay_next) & to_host.count < LINK_DEPTH
  ==>
  var
    f : frame;
    found : 0..SLOTS;
  begin
    alias e : engine[c] do
      found := SLOTS;
      for i := 0 to SLOTS - 1 do
        if !isundefined(slots[i].conn) then
          if slots[i].conn = c & slots[i].seq = e.replay_next then
            found := i;
          endif;
        endif;
      endfor;
      assert found < SLOTS "replay of a sequence with no slot";
      undefine f;
      f.opcode := slots[found].opcode;
      f.conn := c;
      f.seq := e.replay_next;
      f.ack := e.rcv_nxt;
      f.tag := slots[found].tag;
      e.ack_owed := false;
      push(to_host, f);
      e.replay_next := advance(e.replay_next, 1);
      if e.replay_next = e.snd_nxt then
        undefine e.replay_next;
      endif;
    endalias;
  end;

  rule "engine timer expires"
    engine[c].open & engine[c].snd_una != engine[c].snd_nxt
    & isundefined(engine[c].replay_next) & quiet(c)
  ==>
  begin
    alias e : engine[c] do
      if e.retries + 1 = RETRY_LIMIT then
        assert lost[c] | !host[c].open | host[c].buffered = HOST_ROOM
          "engine gives up on a lossless link";
        engine_close(c);
      else
        e.retries := e.retries + 1;
        e.replay_next := e.snd_una;
        note_replay();
      endif;
    endalias;
  end;

  -- Resets and closes are budgeted, so that a run ends in a state where only
  -- the protocol can move and the deadlock check sees a stuck connection.
  -- Software still closes a connection whose host has given up, because the
  -- engine cannot see that by itself when it has nothing outstanding.
  rule "software closes the connection"
    engine[c].open & (disruptions < DISRUPTIONS | !host[c].open)
  ==>
  begin
    if host[c].open then
      disruptions := disruptions + 1;
    endif;
    note_loss(c);
    engine_close(c);
  end;

  rule "close completes"
    engine[c].closing & !engine_owns(c)
  ==>
  begin
    engine[c].closing := false;
  end;

  -- software waits for the link to drain before it reopens, and picks new
  -- initial sequences, here fixed to keep the state count down
  rule "connection reopens"
    !host[c].open & !engine[c].open & !engine[c].closing
    & !link_has(to_engine, c) & !link_has(to_host, c)
  ==>
  begin
    host_open(c, REOPEN_HOST_FIRST, REOPEN_ENGINE_FIRST);
    engine_open(c, REOPEN_HOST_FIRST, REOPEN_ENGINE_FIRST);
    lost[c] := false;
  end;

end;

-- TRANSLATOR AND FABRIC
-- the command's window check has taken the read's room, so no second check
rule "translator issues a read"
  queue_count > 0 & queue[0].opcode = CMD_READ
  & fabric_count + response_count < RESPONSE_ROOM
==>
var
  j : job;
begin
  j.conn := queue[0].conn;
  j.opcode := DATA_READ;
  j.tag := queue[0].tag;
  j.stale := false;
  fabric[fabric_count] := j;
  fabric_count := fabric_count + 1;
  issued[issued_count] := j;
  issued_count := issued_count + 1;
  for i := 0 to QUEUE_DEPTH - 1 do
    if i + 1 < QUEUE_DEPTH then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  undefine queue[QUEUE_DEPTH - 1];
  queue_count := queue_count - 1;
end;

-- the table holds what AW needs, so a write leaves the queue at once
rule "translator takes a write command"
  queue_count > 0 & queue[0].opcode = CMD_WRITE
==>
begin
  for i := 0 to QUEUE_DEPTH - 1 do
    if i + 1 < QUEUE_DEPTH then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  undefine queue[QUEUE_DEPTH - 1];
  queue_count := queue_count - 1;
end;

rule "translator issues a write"
  commit_count > 0 & fabric_count + response_count < RESPONSE_ROOM
==>
var
  j : job;
  entry : 0..WRITE_ENTRIES-1;
begin
  entry := commits[0];
  j.conn := writes[entry].conn;
  j.opcode := REPLY;
  j.tag := writes[entry].tag;
  j.stale := false;
  fabric[fabric_count] := j;
  fabric_count := fabric_count + 1;
  issued[issued_count] := j;
  issued_count := issued_count + 1;
  undefine writes[entry];
  payload_used := payload_used - 1;
  for i := 0 to WRITE_ENTRIES - 1 do
    if i + 1 < WRITE_ENTRIES then
      commits[i] := commits[i + 1];
    endif;
  endfor;
  undefine commits[WRITE_ENTRIES - 1];
  commit_count := commit_count - 1;
end;

rule "fabric completes"
  fabric_count > 0
==>
var
  j : job;
begin
  j := fabric[0];
  for i := 0 to RESPONSE_ROOM - 1 do
    if i + 1 < RESPONSE_ROOM then
      fabric[i] := fabric[i + 1];
    endif;
  endfor;
  undefine fabric[RESPONSE_ROOM - 1];
  fabric_count := fabric_count - 1;

  if !(j.stale & STALE_COMPLETION_DROP) then
    assert issued_count > 0 "completion with nothing issued";
    assert issued[0].conn = j.conn & issued[0].opcode = j.opcode & issued[0].tag = j.tag
      "completion matched to another command";
    for i := 0 to RESPONSE_ROOM - 1 do
      if i + 1 < RESPONSE_ROOM then
        issued[i] := issued[i + 1];
      endif;
    endfor;
    undefine issued[RESPONSE_ROOM - 1];
    issued_count := issued_count - 1;
    if engine[j.conn].open then
      responses[response_count] := j;
      response_count := response_count + 1;
    endif;
  endif;
end;

rule "encapsulator drops a response of a closed connection"
  response_count > 0 & !engine[responses[0].conn].open
==>
begin
  for i := 0 to RESPONSE_ROOM - 1 do
    if i + 1 < RESPONSE_ROOM then
      responses[i] := responses[i + 1];
    endif;
  endfor;
  undefine responses[RESPONSE_ROOM - 1];
  response_count := response_count - 1;
end;

rule "encapsulator sends a response"
  response_count > 0 & engine[responses[0].conn].open
  & isundefined(engine[responses[0].conn].replay_next)
  & free_slot() < SLOTS & to_host.count < LINK_DEPTH
  & (responses[0].opcode = DATA_READ | window_fits(responses[0].conn))
==>
var
  f : frame;
  s : 0..SLOTS-1;
  c : connection;
begin
  c := responses[0].conn;
  s := free_slot();
  alias e : engine[c] do
    slots[s].conn := c;
    slots[s].seq := e.snd_nxt;
    slots[s].opcode := responses[0].opcode;
    slots[s].tag := responses[0].tag;
    undefine f;
    f.opcode := responses[0].opcode;
    f.conn := c;
    f.seq := e.snd_nxt;
    f.ack := e.rcv_nxt;
    f.tag := responses[0].tag;
    e.snd_nxt := advance(e.snd_nxt, 1);
    e.ack_owed := false;
    push(to_host, f);
  endalias;
  for i := 0 to RESPONSE_ROOM - 1 do
    if i + 1 < RESPONSE_ROOM then
      responses[i] := responses[i + 1];
    endif;
  endfor;
  undefine responses[RESPONSE_ROOM - 1];
  response_count := response_count - 1;
end;

-- LOSS AND RESET
rule "frame to the engine lost or corrupted"
  to_engine.count > 0
==>
begin
  note_loss(to_engine.entry[0].conn);
  pop(to_engine);
end;

rule "frame to the host lost or corrupted"
  to_host.count > 0
==>
begin
  note_loss(to_host.entry[0].conn);
  pop(to_host);
end;

rule "core reset"
  disruptions < DISRUPTIONS
  & exists c : connection do engine[c].open | engine[c].closing endexists
==>
begin
  disruptions := disruptions + 1;
  for c : connection do
    engine[c].open := false;
    engine[c].closing := false;
    undefine engine[c].rcv_nxt;
    undefine engine[c].snd_una;
    undefine engine[c].snd_nxt;
    engine[c].nak_sent := false;
    engine[c].nak_replayed := false;
    undefine engine[c].peer_window;
    engine[c].retries := 0;
    undefine engine[c].replay_next;
    engine[c].ack_owed := false;
    engine[c].nak_owed := false;
    engine[c].write_open := false;
    lost[c] := true;
  endfor;
  engine_reset_tables();
  for i := 0 to RESPONSE_ROOM - 1 do
    if i < fabric_count then
      fabric[i].stale := true;
    endif;
  endfor;
  replays := 0;
end;

-- INVARIANTS
invariant "replays bounded by losses"
  replays <= REPLAY_BOUND;

invariant "every outstanding sequence has exactly one slot"
  forall c : connection do
    engine[c].open ->
      forall n : sequence do
        distance(engine[c].snd_una, n) < distance(engine[c].snd_una, engine[c].snd_nxt) ->
          exists i : 0..SLOTS-1 do
            !isundefined(slots[i].conn) & slots[i].conn = c & slots[i].seq = n
          endexists
      endforall
  endforall;

invariant "a slot is owned by one outstanding frame"
  forall i : 0..SLOTS-1 do
    !isundefined(slots[i].conn) ->
      (engine[slots[i].conn].open
       & distance(engine[slots[i].conn].snd_una, slots[i].seq)
         < distance(engine[slots[i].conn].snd_una, engine[slots[i].conn].snd_nxt)
       & forall j : 0..SLOTS-1 do
           (j != i & !isundefined(slots[j].conn)) ->
             !(slots[j].conn = slots[i].conn & slots[j].seq = slots[i].seq)
         endforall)
  endforall;

-- an acknowledge never frees what the peer has not taken, and snd_una
-- never passes the peer's rcv_nxt, which is what moving backwards breaks
invariant "engine acknowledges only what the host took"
  forall c : connection do
    (engine[c].open & host[c].open) ->
      within(host[c].rcv_nxt, engine[c].snd_una, engine[c].snd_nxt)
  endforall;

invariant "host acknowledges only what the engine took"
  forall c : connection do
    (engine[c].open & host[c].open) ->
      within(engine[c].rcv_nxt, host[c].snd_una, host[c].snd_nxt)
  endforall;

invariant "one open write per connection"
  forall c : connection do
    engine[c].open ->
      ((engine[c].write_open -> open_write(c) < WRITE_ENTRIES)
       & (!engine[c].write_open -> open_write(c) = WRITE_ENTRIES))
  endforall;

invariant "a closed connection owns nothing"
  forall c : connection do
    (!engine[c].open & !engine[c].closing) -> !engine_owns(c)
  endforall;

-- a host that waits for its window holds no more than that window
invariant "frames sent and owed fit the window"
  forall c : connection do
    engine[c].open ->
      distance(engine[c].snd_una, engine[c].snd_nxt) + frames_owed(c) <= max_one(WINDOW_MAX)
  endforall;
