-- Amasya-SCP scoreboard, engines, gather banks and head pipeline, one rule firing per core cycle

const
  TAGS : 3;
  SLOTS : 2;
  QUEUE : 2;

  -- seeded faults, all false in the checked model
  BUG_NO_PENDING : false;
  BUG_SPLIT_DISPATCH : false;
  BUG_KEEP_DONE : false;
  BUG_LAST_SLOT : false;
  BUG_FIRST_SLOT : false;
  BUG_SLOW_HEAD : false;
  BUG_NO_PACING : false;

type
  tag_t : 0..TAGS-1;
  count_t : 0..TAGS;
  engine_t : 0..1;
  slot_t : 0..SLOTS-1;
  lookups_t : 0..SLOTS;
  queue_index_t : 0..QUEUE-1;
  queue_count_t : 0..QUEUE;
  bus_t : enum { IDLE, BEAT0, BEAT1 };

  entry_t : record
    tag : tag_t;
    lookups : lookups_t;
  end;

var
  -- scoreboard flops, kept at their real values between uses
  head : tag_t;
  in_flight : count_t;
  pending : array [tag_t] of boolean;
  expected : array [tag_t] of array [engine_t] of lookups_t;
  done : array [tag_t] of array [engine_t] of lookups_t;

  -- A gather word holds the running best up to its slot, modelled as the slot
  -- number. Words of a retired use are undefined, so reading one is an error.
  gather : array [engine_t] of array [tag_t] of array [slot_t] of slot_t;

  -- engine queues, the head entry is the one being looked up
  queue : array [engine_t] of array [queue_index_t] of entry_t;
  queue_count : array [engine_t] of queue_count_t;
  next_slot : array [engine_t] of slot_t;

  -- merge pipeline and response bus
  read_valid : boolean;
  read_tag : tag_t;
  winner_valid : boolean;
  bus : bus_t;

  -- registers that exist only in the seeded faults
  late_valid : boolean;
  late_tag : tag_t;
  late_count : array [engine_t] of lookups_t;
  head_was_complete : boolean;

  -- ghost state of each use of a tag
  live : array [tag_t] of boolean;
  lookups : array [tag_t] of array [engine_t] of lookups_t;
  written : array [tag_t] of array [engine_t] of lookups_t;

function wrap(value : 0..2*TAGS) : tag_t;
begin
  return value % TAGS;
end;

function complete(tag : tag_t) : boolean;
begin
  return (BUG_NO_PENDING | pending[tag])
    & forall engine : engine_t do done[tag][engine] = expected[tag][engine] end;
end;

function ready(tag : tag_t) : boolean;
begin
  return live[tag] & forall engine : engine_t do written[tag][engine] = lookups[tag][engine] end;
end;

startstate "reset"
begin
  head := 0;
  in_flight := 0;
  for tag : tag_t do
    pending[tag] := false;
    live[tag] := false;
    for engine : engine_t do
      expected[tag][engine] := 0;
      done[tag][engine] := 0;
    end;
  end;
  undefine lookups;
  undefine written;
  undefine gather;
  undefine queue;
  undefine next_slot;
  for engine : engine_t do
    queue_count[engine] := 0;
  end;
  read_valid := false;
  undefine read_tag;
  winner_valid := false;
  bus := IDLE;
  late_valid := false;
  undefine late_tag;
  undefine late_count;
  head_was_complete := false;
end;

-- Each firing is one core cycle. The inputs are the command that the
-- dispatcher sends (lookups per engine, both 0 for a lost or bad-mask tag)
-- and a one-cycle stall of each engine for an SPI table access.
ruleset send : boolean; count0 : lookups_t; count1 : lookups_t; stall0 : boolean; stall1 : boolean do
  rule "cycle"
    (send | (count0 = 0 & count1 = 0))
    & (!send | (in_flight < TAGS
                & (count0 = 0 | queue_count[0] < QUEUE)
                & (count1 = 0 | queue_count[1] < QUEUE)))
    & (!stall0 | queue_count[0] > 0)
    & (!stall1 | queue_count[1] > 0)
  ==>
  var
    count : array [engine_t] of lookups_t;
    stall : array [engine_t] of boolean;
    retire : boolean;
    retire_tag : tag_t;
    new_tag : tag_t;
    look : array [engine_t] of boolean;
    look_tag : array [engine_t] of tag_t;
    look_slot : array [engine_t] of slot_t;
    read_slot : slot_t;
    read_expected : lookups_t;
  begin
    count[0] := count0;
    count[1] := count1;
    stall[0] := stall0;
    stall[1] := stall1;

    -- head check and advance
    if BUG_SLOW_HEAD then
      retire := !read_valid & head_was_complete & complete(head);
      head_was_complete := !read_valid & complete(head);
    elsif BUG_NO_PACING then
      retire := complete(head);
    else
      retire := !read_valid & complete(head);
    endif;
    retire_tag := head;
    if retire then
      if !live[retire_tag] then
        error "an idle tag, or one retired already, retires";
      endif;
      if !ready(retire_tag) then
        error "a tag retires before all its lookups are written";
      endif;
    elsif !read_valid & ready(head) then
      error "the head tag is ready and the bus is free, but it does not retire";
    endif;

    -- engine lookups
    for engine : engine_t do
      look[engine] := queue_count[engine] > 0 & !stall[engine];
      if look[engine] then
        look_tag[engine] := queue[engine][0].tag;
        look_slot[engine] := next_slot[engine];
      else
        undefine look_tag[engine];
        undefine look_slot[engine];
      endif;
    end;

    -- bank read of the tag retired last cycle
    if read_valid then
      for engine : engine_t do
        if look[engine] & look_tag[engine] = read_tag then
          error "a bank word of the tag under read is written in the same cycle";
        endif;
        read_expected := expected[read_tag][engine];
        if read_expected != 0 then
          if BUG_LAST_SLOT then
            read_slot := SLOTS - 1;
          elsif BUG_FIRST_SLOT then
            read_slot := 0;
          else
            read_slot := read_expected - 1;
          endif;
          if gather[engine][read_tag][read_slot] != read_expected - 1 then
            error "the merge reads a word that misses some lookups of the engine";
          endif;
        endif;
        for slot : slot_t do
          undefine gather[engine][read_tag][slot];
        end;
      end;
    endif;

    cover "both engines write one tag in the same cycle" look[0] & look[1] & look_tag[0] = look_tag[1];
    for engine : engine_t do
      if look[engine] then
        if done[look_tag[engine]][engine] >= expected[look_tag[engine]][engine] then
          error "a lookup for a tag that expects no more on this engine";
        endif;
        gather[engine][look_tag[engine]][look_slot[engine]] := look_slot[engine];
        done[look_tag[engine]][engine] := done[look_tag[engine]][engine] + 1;
        written[look_tag[engine]][engine] := written[look_tag[engine]][engine] + 1;
        if look_slot[engine] + 1 = queue[engine][0].lookups then
          for i : queue_index_t do
            if i + 1 < queue_count[engine] then
              queue[engine][i] := queue[engine][i + 1];
            endif;
          end;
          undefine queue[engine][queue_count[engine] - 1];
          queue_count[engine] := queue_count[engine] - 1;
          if queue_count[engine] = 0 then
            undefine next_slot[engine];
          else
            next_slot[engine] := 0;
          endif;
        else
          next_slot[engine] := look_slot[engine] + 1;
        endif;
      endif;
    end;

    if late_valid then
      for engine : engine_t do
        expected[late_tag][engine] := late_count[engine];
      end;
      late_valid := false;
      undefine late_tag;
      undefine late_count;
    endif;

    -- dispatcher: pending, expected and cleared done counts in one cycle
    if send then
      new_tag := wrap(head + in_flight);
      if pending[new_tag] | live[new_tag] then
        error "dispatch to a tag still in use";
      endif;
      cover "reuse in the cycle after retire" read_valid & read_tag = new_tag;
      cover "a full ring" in_flight = TAGS - 1;
      pending[new_tag] := true;
      live[new_tag] := true;
      for engine : engine_t do
        if look[engine] & look_tag[engine] = new_tag then
          error "dispatcher and engine write one done counter in the same cycle";
        endif;
        if BUG_SPLIT_DISPATCH then
          late_valid := true;
          late_tag := new_tag;
          late_count[engine] := count[engine];
        else
          expected[new_tag][engine] := count[engine];
        endif;
        if !BUG_KEEP_DONE then
          done[new_tag][engine] := 0;
        endif;
        lookups[new_tag][engine] := count[engine];
        written[new_tag][engine] := 0;
        if count[engine] > 0 then
          queue[engine][queue_count[engine]].tag := new_tag;
          queue[engine][queue_count[engine]].lookups := count[engine];
          if queue_count[engine] = 0 then
            next_slot[engine] := 0;
          endif;
          queue_count[engine] := queue_count[engine] + 1;
        endif;
      end;
      in_flight := in_flight + 1;
    endif;

    -- retire clears pending
    if retire then
      cover "retire with both engines" expected[retire_tag][0] != 0 & expected[retire_tag][1] != 0;
      cover "retire of a lost or bad-mask tag" expected[retire_tag][0] = 0 & expected[retire_tag][1] = 0;
      cover "retire with two lookups on one engine" expected[retire_tag][0] = SLOTS;
      pending[retire_tag] := false;
      live[retire_tag] := false;
      undefine lookups[retire_tag];
      undefine written[retire_tag];
      head := wrap(head + 1);
      in_flight := in_flight - 1;
    endif;

    -- response bus, two beats per response
    cover "back-to-back responses" winner_valid & bus = BEAT1;
    if winner_valid then
      if bus = BEAT0 then
        error "a response starts while the previous one still needs beat 1";
      endif;
      bus := BEAT0;
    elsif bus = BEAT0 then
      bus := BEAT1;
    else
      bus := IDLE;
    endif;
    winner_valid := read_valid;
    read_valid := retire;
    if retire then
      read_tag := retire_tag;
    else
      undefine read_tag;
    endif;
  end;
end;

invariant "the ring holds no more than its tags"
  forall tag : tag_t do
    live[tag] = (wrap(tag + TAGS - head) < in_flight)
  end;

invariant "pending only for a live use"
  forall tag : tag_t do
    pending[tag] -> live[tag]
  end;

liveness "every tag in flight retires"
  in_flight = 0;
