-- two partitions stand for four. time runs in steps of 1.48 ns, so that
-- pix_clk has a period of 5 steps and hclk of 9, at any phase.
const
  PIXEL_PERIOD: 5;
  BUS_PERIOD: 9;
  PARTITIONS: 2;
  PIXEL_RESET_CYCLES: 16;
  BUS_RESET_CYCLES: 4;
  CHAIN: 5;
  MEMORY_STAGE: 3;
  TOP_STAGE: 4;
  PARTITION_STAGE: 5;
  COMMIT_SETS: 3;

type
  partition_t: 0..PARTITIONS-1;
  age_t: 0..3;
  kind_t: enum { WRITE_ONE, WRITE_ALL, READ };
  master_t: enum { NO_ACCESS, WRITE_ONE_ACCESS, WRITE_ALL_ACCESS, READ_ACCESS };
  bus_state_t: enum { BUS_IDLE, BUS_REQUEST, BUS_RETURN };
  pixel_state_t: enum { PIXEL_IDLE, PIXEL_BUSY, PIXEL_DONE };
  port_state_t: enum { PORT_IDLE, PORT_WAIT, PORT_COMMIT, PORT_ACK };

  sync_t: record
    first: boolean;
    second: boolean;
    earlier: boolean;
  end;

  item_t: record
    kind: kind_t;
    age: age_t;
  end;

  answer_t: record
    age: age_t;
    good: boolean;
  end;

var
  phase: -PIXEL_PERIOD..BUS_PERIOD;

  -- reset pins, true while low
  pixel_reset_pin: boolean;
  pixel_reset_count: 0..PIXEL_RESET_CYCLES;
  bus_reset_pin: boolean;
  bus_reset_count: 0..BUS_RESET_CYCLES;
  power_up: boolean;

  -- bus side
  bus_reset_sync: sync_t;
  ack_sync: sync_t;
  status_sync: sync_t;
  bus_state: bus_state_t;
  req: boolean;
  bus_item: item_t;

  -- pixel side of the loader
  pixel_reset_sync: sync_t;
  reset_chain: array [1..CHAIN] of boolean;
  pixel_status: boolean;
  req_sync: sync_t;
  pixel_state: pixel_state_t;
  abort: boolean;
  pixel_item: item_t;
  waiting: array [partition_t] of boolean;
  request_out: boolean;
  ack: boolean;
  ack_in: array [partition_t] of boolean;
  answer_in: answer_t;
  read_data: answer_t;

  -- partition configuration ports
  request_pin: array [partition_t] of boolean;
  port_state: array [partition_t] of port_state_t;
  port_item: array [partition_t] of item_t;
  port_answer: answer_t;
  ack_pin: array [partition_t] of boolean;

  -- checks
  checking: boolean;
  bus_item_moved: boolean;
  read_data_moved: boolean;
  applied: array [partition_t] of array [0..2] of boolean;
  newest: array [partition_t] of age_t;
  quiet_start: boolean;

function targets(kind: kind_t; p: partition_t): boolean;
begin
  return kind = WRITE_ALL | p = 0;
end;

function chosen(set: 0..COMMIT_SETS; p: partition_t): boolean;
var
  rest: 0..COMMIT_SETS;
begin
  rest := set;
  for i: partition_t do
    if i < p then
      rest := rest / 2;
    end;
  end;
  return rest % 2 = 1;
end;

function older(age: age_t): age_t;
begin
  if age = 3 then
    return 3;
  end;
  return age + 1;
end;

-- a synchronizer's first stage may still take the value that its input had
-- before a change close to the edge: for a pin, any change since the previous
-- edge, and for a clocked signal, a change at the other clock's last edge if
-- that was at most one step earlier
procedure sample(var sync: sync_t; input: boolean; late: boolean);
begin
  sync.second := sync.first;
  if late then
    sync.first := sync.earlier;
  else
    sync.first := input;
  end;
end;

procedure sample_pin(var sync: sync_t; input: boolean; late: boolean);
begin
  sample(sync, input, late);
  sync.earlier := input;
end;

procedure clear_sync(var sync: sync_t);
begin
  sync.first := false;
  sync.second := false;
end;

function pixel_reset_activity(): boolean;
begin
  return pixel_reset_pin | pixel_reset_sync.first | pixel_reset_sync.second | pixel_status
    | status_sync.first | status_sync.second
    | exists s: 1..CHAIN do reset_chain[s] end;
end;

procedure age_items();
begin
  if !isundefined(pixel_item.age) then
    pixel_item.age := older(pixel_item.age);
  end;
  for p: partition_t do
    if !isundefined(port_item[p].age) then
      port_item[p].age := older(port_item[p].age);
    end;
    applied[p][2] := applied[p][1];
    applied[p][1] := applied[p][0];
    applied[p][0] := false;
    newest[p] := older(newest[p]);
  end;
  if !isundefined(answer_in.age) then
    answer_in.age := older(answer_in.age);
  end;
  if !isundefined(read_data.age) then
    read_data.age := older(read_data.age);
  end;
  if !isundefined(port_answer.age) then
    port_answer.age := older(port_answer.age);
  end;
end;

procedure take_effect(p: partition_t; age: age_t);
begin
  if checking then
    assert age <= newest[p] "an older write took effect after a newer one";
  end;
  if age < 3 then
    if checking then
      assert !applied[p][age] "a write took effect twice";
    end;
    applied[p][age] := true;
  end;
  newest[p] := age;
end;

ruleset start_phase: 0..BUS_PERIOD - 1; start_req: boolean; start_ack: boolean; start_status: boolean;
        start_ack_sync: boolean; start_req_sync: boolean; start_status_sync: boolean do
startstate "power up"
  phase := start_phase;
  pixel_reset_pin := true;
  pixel_reset_count := 0;
  bus_reset_pin := true;
  bus_reset_count := 0;
  power_up := true;

  bus_reset_sync.first := false;
  bus_reset_sync.second := false;
  bus_reset_sync.earlier := true;
  ack_sync.first := start_ack_sync;
  ack_sync.second := start_ack_sync;
  ack_sync.earlier := start_ack;
  status_sync.first := start_status_sync;
  status_sync.second := start_status_sync;
  status_sync.earlier := start_status;
  bus_state := BUS_IDLE;
  req := start_req;
  bus_item.kind := WRITE_ALL;
  bus_item.age := 3;

  pixel_reset_sync.first := false;
  pixel_reset_sync.second := false;
  pixel_reset_sync.earlier := true;
  for s: 1..CHAIN do
    reset_chain[s] := false;
  end;
  pixel_status := start_status;
  req_sync.first := start_req_sync;
  req_sync.second := start_req_sync;
  req_sync.earlier := start_req;
  pixel_state := PIXEL_IDLE;
  abort := false;
  undefine pixel_item;
  for p: partition_t do
    waiting[p] := false;
    ack_in[p] := false;
    request_pin[p] := false;
    port_state[p] := PORT_IDLE;
    undefine port_item[p];
    ack_pin[p] := false;
    applied[p][0] := false;
    applied[p][1] := false;
    applied[p][2] := false;
    newest[p] := 3;
  end;
  request_out := false;
  ack := start_ack;
  undefine answer_in;
  undefine read_data;
  undefine port_answer;

  checking := false;
  bus_item_moved := false;
  read_data_moved := false;
  quiet_start := false;
end;
end;

rule "pix_rst_n falls"
  !pixel_reset_pin
==>
begin
  pixel_reset_pin := true;
  pixel_reset_count := 0;
  quiet_start := false;
end;

rule "pix_rst_n rises"
  pixel_reset_pin & pixel_reset_count = PIXEL_RESET_CYCLES
==>
begin
  pixel_reset_pin := false;
  undefine pixel_reset_count;
  power_up := false;
end;

rule "hresetn falls"
  !bus_reset_pin
==>
begin
  bus_reset_pin := true;
  bus_reset_count := 0;
end;

-- at power-up both resets last as long as the longer one
rule "hresetn rises"
  bus_reset_pin & bus_reset_count = BUS_RESET_CYCLES & !power_up
==>
begin
  bus_reset_pin := false;
  undefine bus_reset_count;
end;

ruleset reset_late: boolean; req_late: boolean; commits: 0..COMMIT_SETS do
rule "pix_clk"
  phase >= 0
  & (!reset_late | pixel_reset_sync.earlier != pixel_reset_pin)
  & (!req_late | phase >= BUS_PERIOD - 1 & req_sync.earlier != req)
  & forall p: partition_t do chosen(commits, p) -> port_state[p] = PORT_WAIT end
==>
var
  old_chain: array [1..CHAIN] of boolean;
  top_held: boolean;
  partition_held: boolean;
  memory_off: boolean;
  req_seen: boolean;
  old_request: boolean;
  old_ack_pin: array [partition_t] of boolean;
  old_answer: answer_t;
  done: boolean;
begin
  phase := phase - PIXEL_PERIOD;
  ack_sync.earlier := ack;
  status_sync.earlier := pixel_status;
  if pixel_reset_pin & pixel_reset_count < PIXEL_RESET_CYCLES then
    pixel_reset_count := pixel_reset_count + 1;
  end;

  -- reset synchronizer and sequence
  old_chain := reset_chain;
  pixel_status := pixel_reset_sync.second | reset_chain[1] | reset_chain[2];
  for s := CHAIN to 2 by -1 do
    reset_chain[s] := reset_chain[s - 1];
  end;
  reset_chain[1] := pixel_reset_sync.second;
  sample_pin(pixel_reset_sync, pixel_reset_pin, reset_late);
  top_held := old_chain[TOP_STAGE] | reset_chain[TOP_STAGE];
  partition_held := old_chain[PARTITION_STAGE] | reset_chain[PARTITION_STAGE];
  memory_off := old_chain[MEMORY_STAGE];

  -- partition configuration ports
  old_request := request_out;
  old_ack_pin := ack_pin;
  old_answer := port_answer;
  if partition_held then
    for p: partition_t do
      request_pin[p] := false;
      port_state[p] := PORT_IDLE;
      undefine port_item[p];
      ack_pin[p] := false;
    end;
    undefine port_answer;
  else
    for p: partition_t do
      if checking then
        assert !(request_pin[p] & port_state[p] != PORT_IDLE) "request while the port is busy";
      end;
      ack_pin[p] := false;
      switch port_state[p]
      case PORT_IDLE:
        if request_pin[p] then
          port_item[p] := pixel_item;
          port_state[p] := PORT_WAIT;
        end;
      case PORT_WAIT:
        if chosen(commits, p) then
          port_state[p] := PORT_COMMIT;
        end;
      case PORT_COMMIT:
        if port_item[p].kind = READ then
          port_answer.age := port_item[p].age;
          port_answer.good := !memory_off;
        elsif !memory_off then
          take_effect(p, port_item[p].age);
        end;
        port_state[p] := PORT_ACK;
        ack_pin[p] := true;
      case PORT_ACK:
        port_state[p] := PORT_IDLE;
        undefine port_item[p];
        if p = 0 then
          undefine port_answer;
        end;
      end;
      request_pin[p] := old_request & targets(pixel_item.kind, p);
    end;
  end;

  -- loader, pixel side
  req_seen := req_sync.second;
  if top_held then
    clear_sync(req_sync);
    pixel_state := PIXEL_IDLE;
    abort := false;
    for p: partition_t do
      waiting[p] := false;
      ack_in[p] := false;
    end;
    request_out := false;
    ack := false;
    undefine answer_in;
  else
    sample(req_sync, req, req_late);
    request_out := false;
    switch pixel_state
    case PIXEL_IDLE:
      if checking then
        assert !(exists p: partition_t do ack_in[p] end) "partition answer with no request";
      end;
      if req_seen then
        if checking then
          assert !bus_item_moved "request fields sampled while they change";
        end;
        pixel_item := bus_item;
        pixel_state := PIXEL_BUSY;
        abort := false;
        request_out := true;
        for p: partition_t do
          waiting[p] := targets(bus_item.kind, p);
        end;
      end;
    case PIXEL_BUSY:
      for p: partition_t do
        if ack_in[p] then
          if checking then
            assert waiting[p] "partition answer with no request";
          end;
          waiting[p] := false;
        end;
      end;
      if !req_seen then
        abort := true;
      end;
      done := !(exists p: partition_t do waiting[p] end);
      if done & abort then
        pixel_state := PIXEL_IDLE;
        undefine answer_in;
      elsif done then
        if pixel_item.kind = READ then
          read_data := answer_in;
          read_data_moved := true;
        end;
        undefine answer_in;
        ack := true;
        pixel_state := PIXEL_DONE;
      end;
    case PIXEL_DONE:
      if checking then
        assert !(exists p: partition_t do ack_in[p] end) "partition answer with no request";
      end;
      if !req_seen then
        ack := false;
        pixel_state := PIXEL_IDLE;
      end;
    end;
    for p: partition_t do
      ack_in[p] := old_ack_pin[p];
    end;
    if old_ack_pin[0] & !isundefined(old_answer.age) then
      answer_in := old_answer;
    end;
  end;

  bus_item_moved := false;
end;
end;

ruleset reset_late: boolean; ack_late: boolean; status_late: boolean; master: master_t do
rule "hclk"
  phase <= 0
  & (!reset_late | bus_reset_sync.earlier != bus_reset_pin)
  & (!ack_late | phase <= 1 - PIXEL_PERIOD & ack_sync.earlier != ack)
  & (!status_late | phase <= 1 - PIXEL_PERIOD & status_sync.earlier != pixel_status)
  & (master = NO_ACCESS | bus_state = BUS_IDLE & !status_sync.second & !bus_reset_pin)
==>
var
  ack_seen: boolean;
  status_seen: boolean;
  held: boolean;
begin
  phase := phase + BUS_PERIOD;
  req_sync.earlier := req;
  if bus_reset_pin & bus_reset_count < BUS_RESET_CYCLES then
    bus_reset_count := bus_reset_count + 1;
  end;

  ack_seen := ack_sync.second;
  status_seen := status_sync.second;
  held := bus_reset_sync.second;
  sample_pin(bus_reset_sync, bus_reset_pin, reset_late);
  held := held | bus_reset_sync.second;
  sample(ack_sync, ack, ack_late);
  sample(status_sync, pixel_status, status_late);

  if held then
    req := false;
    bus_state := BUS_RETURN;
  else
    switch bus_state
    case BUS_IDLE:
      if checking then
        assert !ack_seen "acknowledge with no request";
      end;
      if master != NO_ACCESS & !status_seen then
        checking := true;
        age_items();
        switch master
        case WRITE_ONE_ACCESS:
          bus_item.kind := WRITE_ONE;
        case WRITE_ALL_ACCESS:
          bus_item.kind := WRITE_ALL;
        case READ_ACCESS:
          bus_item.kind := READ;
        end;
        bus_item.age := 0;
        bus_item_moved := true;
        quiet_start := !pixel_reset_activity();
        req := true;
        bus_state := BUS_REQUEST;
      end;
    case BUS_REQUEST:
      if status_seen then
        assert !quiet_start "access refused with no pixel reset";
        req := false;
        bus_state := BUS_RETURN;
      elsif ack_seen then
        if bus_item.kind = READ then
          assert read_data.age = 0 & read_data.good "read answered with another access's data";
          assert !read_data_moved "read data sampled while it changes";
        else
          for p: partition_t do
            if targets(bus_item.kind, p) then
              assert applied[p][0] "write answered OKAY without taking effect";
            end;
          end;
        end;
        req := false;
        bus_state := BUS_RETURN;
      end;
    case BUS_RETURN:
      if !ack_seen & !status_seen then
        bus_state := BUS_IDLE;
      end;
    end;
  end;

  read_data_moved := false;
end;
end;

liveness "bus returns to idle"
  bus_state = BUS_IDLE;
