-- Amasya-SCP tag ring at message level: host, command port, parser, dispatcher, engines, scoreboard, merge

const
  TAGS : 4;
  WINDOW : 2;
  QUEUE : 2;

  -- Beats that one command-port reset can remove or discard: those in the
  -- FIFO plus those the host sends while the port is in reset. The held beat 0
  -- comes on top, so the window must be at least (PORT_BEATS + 1) / 2 rounded up.
  PORT_BEATS : 3;

  -- seeded faults, all false in the checked model
  BUG_SKIP_NO_LOST : false;
  BUG_KEEP_HELD : false;
  BUG_ANY_ORDER : false;

  -- host rules that the model found necessary, false shows the failure
  HOST_ONE_RESET_PER_ACCEPT : true;
  HOST_SENDS_AFTER_RESET : true;

type
  tag_t : 0..TAGS-1;
  count_t : 0..TAGS;
  engine_t : 0..1;
  beat_index_t : 0..PORT_BEATS-1;
  beat_count_t : 0..PORT_BEATS;
  queue_index_t : 0..QUEUE-1;
  queue_count_t : 0..QUEUE;
  lookup_count_t : 0..1;

  -- SINGLE names tables on engine 0 only, DOUBLE names tables on both engines
  mask_t : enum { BAD, SINGLE, DOUBLE };
  status_t : enum { NORMAL, BAD_MASK, LOST };

  -- Beat 0 carries the tag and mask. Beat 1 carries the key, and the key of
  -- the command with tag t is modelled as the value t.
  beat_t : record
    first : boolean;
    tag : tag_t;
    mask : mask_t;
  end;

  context_t : record
    key : tag_t;
    mask : mask_t;
  end;

  entry_t : record
    tag : tag_t;
    key : tag_t;
  end;

  response_t : record
    tag : tag_t;
    status : status_t;
    key : tag_t;
  end;

var
  -- host
  host_next : tag_t;
  host_count : count_t;
  host_mid : boolean;
  host_quiet : boolean;
  host_mask : array [tag_t] of mask_t;
  host_taken : array [tag_t] of boolean;

  -- command port
  fifo : array [beat_index_t] of beat_t;
  fifo_count : beat_count_t;
  port_reset : boolean;
  port_used : beat_count_t;
  reset_armed : boolean;

  -- parser
  held_valid : boolean;
  held : beat_t;
  expected_tag : tag_t;
  in_flight : count_t;
  status : array [tag_t] of status_t;
  context : array [tag_t] of context_t;

  -- dispatcher and engines
  waiting : count_t;
  queue : array [engine_t] of array [queue_index_t] of entry_t;
  queue_count : array [engine_t] of queue_count_t;

  -- scoreboard and gather banks
  pending : array [tag_t] of boolean;
  expected : array [tag_t] of array [engine_t] of lookup_count_t;
  done : array [tag_t] of array [engine_t] of lookup_count_t;
  gather : array [engine_t] of array [tag_t] of tag_t;

  -- response bus
  response_valid : boolean;
  response : response_t;

  core_reset_used : boolean;

function wrap(value : 0..3*TAGS) : tag_t;
begin
  return value % TAGS;
end;

function head_tag() : tag_t;
begin
  return wrap(expected_tag + TAGS - in_flight);
end;

function host_oldest() : tag_t;
begin
  return wrap(host_next + TAGS - host_count);
end;

function uses_engine(mask : mask_t; engine : engine_t) : boolean;
begin
  return mask = DOUBLE | (mask = SINGLE & engine = 0);
end;

function port_room() : boolean;
begin
  if port_reset then
    return port_used < PORT_BEATS;
  else
    return fifo_count < PORT_BEATS;
  endif;
end;

-- A beat sent while the port is in reset is discarded, and it uses up port
-- room like a beat held in the FIFO.
procedure send(beat : beat_t);
begin
  if port_reset then
    port_used := port_used + 1;
  else
    fifo[fifo_count] := beat;
    fifo_count := fifo_count + 1;
  endif;
end;

procedure clear_port();
begin
  for i : beat_index_t do
    undefine fifo[i];
  end;
  fifo_count := 0;
end;

procedure clear_held();
begin
  held_valid := false;
  undefine held;
end;

procedure reset_all();
begin
  host_next := 0;
  host_count := 0;
  host_mid := false;
  host_quiet := false;
  undefine host_mask;
  undefine host_taken;

  clear_port();
  port_reset := false;
  undefine port_used;
  reset_armed := true;

  clear_held();
  expected_tag := 0;
  in_flight := 0;
  undefine status;
  undefine context;

  waiting := 0;
  undefine queue;
  for engine : engine_t do
    queue_count[engine] := 0;
  end;

  for tag : tag_t do
    pending[tag] := false;
  end;
  undefine expected;
  undefine done;
  undefine gather;

  response_valid := false;
  undefine response;
end;

-- tag rule for a complete command
procedure take_command(first : beat_t; key : tag_t);
var
  distance : 0..TAGS-1;
  skipped : tag_t;
begin
  distance := wrap(first.tag + TAGS - expected_tag);
  if distance > WINDOW | in_flight + distance + 1 > TAGS then
    error "a command sent in tag order was dropped";
  endif;

  -- All skipped tags are marked lost in the cycle that accepts the later tag,
  -- so a dispatcher that is behind never finds one with an old status.
  for offset : tag_t do
    if offset < distance then
      skipped := wrap(expected_tag + offset);
      assert isundefined(status[skipped]) "skip over a tag still in use";
      if !BUG_SKIP_NO_LOST then
        status[skipped] := LOST;
      endif;
    endif;
  end;

  assert isundefined(context[first.tag].key) "context of a tag in use overwritten";
  assert !isundefined(host_taken[first.tag]) & !host_taken[first.tag]
    "accepted a tag that the host has not sent";
  context[first.tag].key := key;
  context[first.tag].mask := first.mask;
  if first.mask = BAD then
    status[first.tag] := BAD_MASK;
  else
    status[first.tag] := NORMAL;
  endif;
  host_taken[first.tag] := true;

  in_flight := in_flight + distance + 1;
  waiting := waiting + distance + 1;
  expected_tag := wrap(first.tag + 1);
  reset_armed := true;
end;

function dispatch_tag() : tag_t;
begin
  return wrap(expected_tag + TAGS - waiting);
end;

function dispatch_ready() : boolean;
var
  tag : tag_t;
begin
  tag := dispatch_tag();
  if status[tag] != NORMAL then
    return true;
  endif;
  for engine : engine_t do
    if uses_engine(context[tag].mask, engine) & queue_count[engine] = QUEUE then
      return false;
    endif;
  end;
  return true;
end;

function tag_complete(tag : tag_t) : boolean;
begin
  return pending[tag] & forall engine : engine_t do done[tag][engine] = expected[tag][engine] end;
end;

startstate "power up"
begin
  reset_all();
  core_reset_used := false;
end;

-- host

ruleset mask : mask_t do
  rule "host sends beat 0"
    !host_mid & !host_quiet & host_count < TAGS & port_room()
  ==>
  var
    beat : beat_t;
  begin
    beat.first := true;
    beat.tag := host_next;
    beat.mask := mask;
    send(beat);
    host_mask[host_next] := mask;
    host_taken[host_next] := false;
    host_next := wrap(host_next + 1);
    host_count := host_count + 1;
    host_mid := true;
  end;
end;

rule "host sends beat 1"
  host_mid & port_room()
==>
var
  beat : beat_t;
begin
  beat.first := false;
  beat.tag := wrap(host_next + TAGS - 1);
  undefine beat.mask;
  send(beat);
  host_mid := false;
end;

rule "host takes a response"
  response_valid
==>
var
  tag : tag_t;
begin
  tag := response.tag;
  if host_count = 0 then
    error "response with no tag in flight";
  endif;
  if tag != host_oldest() then
    error "response out of tag order";
  endif;

  if response.status = LOST then
    if host_taken[tag] then
      error "an accepted command was answered as lost";
    endif;
    if !isundefined(response.key) then
      error "a lost tag carries search data";
    endif;
  elsif response.status = BAD_MASK then
    if !host_taken[tag] | host_mask[tag] != BAD then
      error "error status for a command with a good mask";
    endif;
  else
    if !host_taken[tag] | host_mask[tag] = BAD then
      error "search result for a command that was not searched";
    endif;
    if response.key != tag then
      error "search result from another command";
    endif;
  endif;

  cover "lost response" response.status = LOST;
  cover "error response" response.status = BAD_MASK;
  cover "two-engine response" response.status = NORMAL & host_mask[tag] = DOUBLE;

  undefine host_mask[tag];
  undefine host_taken[tag];
  host_count := host_count - 1;
  response_valid := false;
  undefine response;
end;

-- A host that stops sending leaves the tags removed by a command-port reset
-- without a response, because their lost status is given only when a later
-- tag is accepted.
rule "host has no more commands"
  !HOST_SENDS_AFTER_RESET & !host_mid & !host_quiet
==>
begin
  host_quiet := true;
end;

-- resets

-- A second command-port reset is requested only after a command sent after
-- the first one has been accepted. Without that rule the losses of two resets
-- add up and can pass the skip window.
rule "command-port reset"
  (reset_armed | !HOST_ONE_RESET_PER_ACCEPT) & !port_reset
==>
begin
  cover "reset removes a held beat 0" held_valid;
  cover "reset removes a full FIFO" fifo_count = PORT_BEATS;
  port_used := fifo_count;
  clear_port();
  if !BUG_KEEP_HELD then
    clear_held();
  endif;
  port_reset := true;
  reset_armed := false;
end;

rule "command-port reset ends"
  port_reset
==>
begin
  port_reset := false;
  undefine port_used;
end;

-- The core reset returns host and chip to the power-up state. It is allowed
-- once so that the liveness property below asks for progress without it.
rule "core reset"
  !core_reset_used
==>
begin
  reset_all();
  core_reset_used := true;
end;

-- parser

rule "parser takes a beat"
  fifo_count > 0
==>
var
  beat : beat_t;
begin
  beat := fifo[0];
  for i : beat_index_t do
    if i + 1 < fifo_count then
      fifo[i] := fifo[i + 1];
    endif;
  end;
  undefine fifo[fifo_count - 1];
  fifo_count := fifo_count - 1;

  if beat.first then
    held_valid := true;
    held := beat;
  elsif !held_valid then
    cover "beat 1 without beat 0" true;
  else
    cover "skip" wrap(held.tag + TAGS - expected_tag) > 0;
    cover "full skip window" wrap(held.tag + TAGS - expected_tag) = WINDOW;
    cover "skip while the dispatcher is behind" wrap(held.tag + TAGS - expected_tag) > 0 & waiting > 0;
    take_command(held, beat.tag);
    clear_held();
  endif;
end;

-- dispatcher

rule "dispatcher"
  waiting > 0 & dispatch_ready()
==>
var
  tag : tag_t;
begin
  tag := dispatch_tag();
  cover "dispatcher behind" waiting > 1;
  pending[tag] := true;
  for engine : engine_t do
    done[tag][engine] := 0;
    if status[tag] = NORMAL & uses_engine(context[tag].mask, engine) then
      expected[tag][engine] := 1;
      queue[engine][queue_count[engine]].tag := tag;
      queue[engine][queue_count[engine]].key := context[tag].key;
      queue_count[engine] := queue_count[engine] + 1;
    else
      expected[tag][engine] := 0;
    endif;
  end;
  waiting := waiting - 1;
end;

-- engines

ruleset engine : engine_t do
  rule "engine lookup"
    queue_count[engine] > 0
  ==>
  var
    entry : entry_t;
  begin
    entry := queue[engine][0];
    for i : queue_index_t do
      if i + 1 < queue_count[engine] then
        queue[engine][i] := queue[engine][i + 1];
      endif;
    end;
    undefine queue[engine][queue_count[engine] - 1];
    queue_count[engine] := queue_count[engine] - 1;

    if done[entry.tag][engine] = expected[entry.tag][engine] then
      error "lookup for a tag that expects no more";
    endif;
    cover "engine 1 finishes first" engine = 1 & done[entry.tag][0] < expected[entry.tag][0];
    gather[engine][entry.tag] := entry.key;
    done[entry.tag][engine] := done[entry.tag][engine] + 1;
  end;
end;

-- merge and retire

ruleset tag : tag_t do
  rule "retire"
    (tag = head_tag() | BUG_ANY_ORDER)
    & wrap(tag + TAGS - head_tag()) < in_flight & !response_valid & tag_complete(tag)
  ==>
  var
    key : tag_t;
  begin
    undefine key;
    if status[tag] = NORMAL then
      for engine : engine_t do
        if expected[tag][engine] != 0 then
          if !isundefined(key) & key != gather[engine][tag] then
            error "gather banks hold different commands for one tag";
          endif;
          key := gather[engine][tag];
        endif;
      end;
    endif;

    response.tag := tag;
    response.status := status[tag];
    if isundefined(key) then
      undefine response.key;
    else
      response.key := key;
    endif;
    response_valid := true;

    pending[tag] := false;
    undefine expected[tag];
    undefine done[tag];
    undefine status[tag];
    undefine context[tag];
    for engine : engine_t do
      undefine gather[engine][tag];
    end;
    in_flight := in_flight - 1;
  end;
end;

-- properties

invariant "host and chip agree on the oldest tag in flight"
  host_oldest() = wrap(head_tag() + TAGS - (response_valid ? 1 : 0));

invariant "chip holds no more tags than the host has in flight"
  in_flight + (response_valid ? 1 : 0) <= host_count;

invariant "only tags in flight are pending"
  forall tag : tag_t do
    pending[tag] -> wrap(tag + TAGS - head_tag()) < in_flight
  end;

liveness "host gets every answer"
  core_reset_used & host_count = 0;
