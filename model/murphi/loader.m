-- two partitions stand for four: a class-entry write goes to both, as with
-- broadcast set, and a class-entry read to the first. time runs in steps of
-- 1.48 ns, so that pix_clk has a period of 5 steps and hclk of 9, at any phase.
const
  PIXEL_PERIOD: 5;
  BUS_PERIOD: 9;
  PARTITIONS: 2;
  PIXEL_RESET_CYCLES: 16;
  BUS_RESET_CYCLES: 4;
  DELAY: 4;
  COMMIT_SETS: 3;
  OLD: 2;

type
  partition_t: 0..PARTITIONS-1;
  age_t: 0..OLD;
  kind_t: enum { WRITE, READ, TOP };
  master_t: enum { NO_ACCESS, WRITE_ACCESS, READ_ACCESS, TOP_ACCESS, STAGING_WRITE };
  ahb_t: enum { AHB_IDLE, AHB_CROSS };
  loader_t: enum { LOADER_IDLE, LOADER_ISSUE, LOADER_WAIT, LOADER_ANSWER };
  port_t: enum { PORT_IDLE, PORT_PIN, PORT_PENDING, PORT_WRITE_BACK, PORT_ANSWER, PORT_LOOP_ACK, PORT_ACK };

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
  ack_sync: sync_t;
  ready_sync: sync_t;
  ahb: ahb_t;
  ahb_kind: kind_t;
  issued: boolean;
  request: boolean;
  command: item_t;

  -- pixel side of the loader
  pixel_reset_sync: sync_t;
  delay: array [1..DELAY] of boolean;
  logic_reset: boolean;
  in_reset: boolean;
  request_sync: sync_t;
  seen_low: boolean;
  loader: loader_t;
  held: item_t;
  pending: array [partition_t] of boolean;
  cfg_req: boolean;
  ack: boolean;
  ack_age: age_t;
  response: answer_t;

  -- partition configuration ports
  port: array [partition_t] of port_t;
  port_item: array [partition_t] of item_t;
  port_read: answer_t;

  -- checks
  checking: boolean;
  command_moved: boolean;
  staging_late: boolean;
  response_moved: boolean;
  applied: array [partition_t] of array [0..OLD-1] of boolean;
  newest: array [partition_t] of age_t;
  quiet_start: boolean;

function targets(kind: kind_t; p: partition_t): boolean;
begin
  return kind = WRITE | kind = READ & p = 0;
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
  if age = OLD then
    return OLD;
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

function pixel_reset_activity(): boolean;
begin
  return pixel_reset_pin | pixel_reset_sync.first | pixel_reset_sync.second | in_reset
    | !ready_sync.first | !ready_sync.second
    | exists s: 1..DELAY do delay[s] end;
end;

procedure age_items();
begin
  if !isundefined(held.age) then
    held.age := older(held.age);
  end;
  for p: partition_t do
    if !isundefined(port_item[p].age) then
      port_item[p].age := older(port_item[p].age);
    end;
    for a := OLD - 1 to 1 by -1 do
      applied[p][a] := applied[p][a - 1];
    end;
    applied[p][0] := false;
    newest[p] := older(newest[p]);
  end;
  if !isundefined(response.age) then
    response.age := older(response.age);
  end;
  if !isundefined(ack_age) then
    ack_age := older(ack_age);
  end;
  if !isundefined(port_read.age) then
    port_read.age := older(port_read.age);
  end;
end;

procedure take_effect(p: partition_t; age: age_t);
begin
  if checking then
    assert age <= newest[p] "an older write took effect after a newer one";
  end;
  if age < OLD then
    if checking then
      assert !applied[p][age] "a write took effect twice";
    end;
    applied[p][age] := true;
  end;
  newest[p] := age;
end;

ruleset start_phase: 0..BUS_PERIOD - 1; start_request: boolean; start_ack: boolean;
        start_ready: boolean; start_seen_low: boolean; start_ack_sync: boolean;
        start_ready_sync: boolean; start_request_sync: boolean do
startstate "power up"
  phase := start_phase;
  pixel_reset_pin := true;
  pixel_reset_count := 0;
  bus_reset_pin := true;
  bus_reset_count := 0;
  power_up := true;

  ack_sync.first := start_ack_sync;
  ack_sync.second := start_ack_sync;
  ack_sync.earlier := start_ack;
  ready_sync.first := start_ready_sync;
  ready_sync.second := start_ready_sync;
  ready_sync.earlier := start_ready;
  ahb := AHB_IDLE;
  undefine ahb_kind;
  issued := false;
  request := start_request;
  command.kind := WRITE;
  command.age := OLD;

  pixel_reset_sync.first := false;
  pixel_reset_sync.second := false;
  pixel_reset_sync.earlier := true;
  for s: 1..DELAY do
    delay[s] := false;
  end;
  logic_reset := false;
  in_reset := !start_ready;
  request_sync.first := start_request_sync;
  request_sync.second := start_request_sync;
  request_sync.earlier := start_request;
  seen_low := start_seen_low;
  loader := LOADER_IDLE;
  undefine held;
  for p: partition_t do
    pending[p] := false;
    port[p] := PORT_IDLE;
    undefine port_item[p];
    for a: 0..OLD-1 do
      applied[p][a] := false;
    end;
    newest[p] := OLD;
  end;
  cfg_req := false;
  ack := start_ack;
  ack_age := OLD;
  undefine response;
  undefine port_read;

  checking := false;
  command_moved := false;
  staging_late := false;
  response_moved := false;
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

-- hresetn resets the bus side at once, without a synchronizer
rule "hresetn falls"
  !bus_reset_pin
==>
begin
  bus_reset_pin := true;
  bus_reset_count := 0;
  ahb := AHB_IDLE;
  undefine ahb_kind;
  issued := false;
end;

-- at power-up both resets last as long as the longer one; hresetn is released
-- on an hclk edge, which the bus side sees at the next one
rule "hresetn rises"
  bus_reset_pin & bus_reset_count = BUS_RESET_CYCLES & !power_up
==>
begin
  bus_reset_pin := false;
  undefine bus_reset_count;
end;

ruleset reset_late: boolean; request_late: boolean; commits: 0..COMMIT_SETS do
rule "pix_clk"
  phase >= 0
  & (!reset_late | pixel_reset_sync.earlier != pixel_reset_pin)
  & (!request_late | phase >= BUS_PERIOD - 1 & request_sync.earlier != request)
  & forall p: partition_t do chosen(commits, p) -> port[p] = PORT_PENDING end
==>
var
  reset_held: boolean;
  was_in_reset: boolean;
  memory_off: boolean;
  request_seen: boolean;
  old_cfg_req: boolean;
  old_port: array [partition_t] of port_t;
  answered: boolean;
begin
  phase := phase - PIXEL_PERIOD;
  ack_sync.earlier := ack;
  ready_sync.earlier := !in_reset;
  if pixel_reset_pin & pixel_reset_count < PIXEL_RESET_CYCLES then
    pixel_reset_count := pixel_reset_count + 1;
  end;

  -- reset synchronizer and sequence
  memory_off := delay[1] | delay[DELAY];
  was_in_reset := in_reset;
  in_reset := pixel_reset_sync.second | delay[3];
  reset_held := logic_reset | delay[1] & delay[2];
  logic_reset := delay[1] & delay[2];
  for s := DELAY to 2 by -1 do
    delay[s] := delay[s - 1];
  end;
  delay[1] := pixel_reset_sync.second;
  sample_pin(pixel_reset_sync, pixel_reset_pin, reset_late);

  -- partition configuration ports
  old_cfg_req := cfg_req;
  old_port := port;
  for p: partition_t do
    if reset_held then
      port[p] := PORT_IDLE;
      undefine port_item[p];
    else
      switch port[p]
      case PORT_PIN:
        port[p] := PORT_PENDING;
      case PORT_PENDING:
        if chosen(commits, p) then
          port[p] := PORT_WRITE_BACK;
        end;
      case PORT_WRITE_BACK:
        if checking then
          assert held = port_item[p] "request fields changed while a partition holds them";
        end;
        if port_item[p].kind = READ then
          port_read.age := port_item[p].age;
          port_read.good := !memory_off;
        elsif !memory_off then
          take_effect(p, port_item[p].age);
        end;
        port[p] := PORT_ANSWER;
      case PORT_ANSWER:
        port[p] := PORT_LOOP_ACK;
      case PORT_LOOP_ACK:
        port[p] := PORT_ACK;
      case PORT_ACK:
        port[p] := PORT_IDLE;
        undefine port_item[p];
      end;
      if old_cfg_req & targets(held.kind, p) then
        if checking then
          assert old_port[p] = PORT_IDLE "request while the port is busy";
        end;
        port[p] := PORT_PIN;
        port_item[p] := held;
      end;
    end;
  end;

  -- loader, pixel side
  request_seen := request_sync.second;
  sample(request_sync, request, request_late);
  if reset_held then
    seen_low := false;
    loader := LOADER_IDLE;
    for p: partition_t do
      pending[p] := false;
    end;
    cfg_req := false;
    ack := false;
  else
    cfg_req := false;
    if checking then
      assert !((loader = LOADER_ISSUE | loader = LOADER_WAIT) & !request_seen & !was_in_reset)
        "request withdrawn during an access";
      assert loader = LOADER_WAIT | forall p: partition_t do old_port[p] != PORT_ACK end
        "partition answer with no request";
    end;
    switch loader
    case LOADER_IDLE:
      if request_seen & seen_low then
        if checking then
          assert !command_moved "request fields sampled while they change";
          assert !staging_late "staging register written after the request";
        end;
        held := command;
        loader := LOADER_ISSUE;
      end;
    case LOADER_ISSUE:
      if held.kind = TOP then
        response.age := held.age;
        response.good := true;
        response_moved := true;
        ack := true;
        ack_age := held.age;
        loader := LOADER_ANSWER;
      else
        cfg_req := true;
        for p: partition_t do
          pending[p] := targets(held.kind, p);
        end;
        loader := LOADER_WAIT;
      end;
    case LOADER_WAIT:
      for p: partition_t do
        if old_port[p] = PORT_ACK then
          if checking then
            assert pending[p] "partition answer with no request";
          end;
          if held.kind = READ & p = 0 then
            response := port_read;
            response_moved := true;
          end;
          pending[p] := false;
        end;
      end;
      answered := forall p: partition_t do !pending[p] end;
      if answered then
        ack := true;
        ack_age := held.age;
        loader := LOADER_ANSWER;
      end;
    case LOADER_ANSWER:
      if !request_seen then
        ack := false;
        loader := LOADER_IDLE;
      end;
    end;
    if !request_seen then
      seen_low := true;
    end;
  end;

  if reset_held | port[0] = PORT_IDLE then
    undefine port_read;
  end;
  command_moved := false;
end;
end;

ruleset ack_late: boolean; ready_late: boolean; master: master_t do
rule "hclk"
  phase <= 0
  & (!ack_late | phase <= 1 - PIXEL_PERIOD & ack_sync.earlier != ack)
  & (!ready_late | phase <= 1 - PIXEL_PERIOD & ready_sync.earlier = in_reset)
  & (master = NO_ACCESS | ahb = AHB_IDLE & !bus_reset_pin & ready_sync.second)
==>
var
  ack_seen: boolean;
  ready_seen: boolean;
  bus_held: boolean;
  start: boolean;
  done: boolean;
begin
  phase := phase + BUS_PERIOD;
  request_sync.earlier := request;
  if bus_reset_pin & bus_reset_count < BUS_RESET_CYCLES then
    bus_reset_count := bus_reset_count + 1;
  end;

  ack_seen := ack_sync.second;
  ready_seen := ready_sync.second;
  bus_held := bus_reset_pin;
  sample(ack_sync, ack, ack_late);
  sample(ready_sync, !in_reset, ready_late);

  start := ahb = AHB_CROSS & !issued & !request & !ack_seen & ready_seen;
  done := ahb = AHB_CROSS & issued & request & ack_seen;

  -- handshake request and command, kept through a bus reset
  if !ready_seen then
    request := false;
  elsif start then
    request := true;
  elsif ack_seen then
    request := false;
  end;
  if start then
    age_items();
    command.kind := ahb_kind;
    command.age := 0;
    command_moved := true;
    staging_late := false;
  end;

  if bus_held then
    ahb := AHB_IDLE;
    undefine ahb_kind;
    issued := false;
  else
    if master = STAGING_WRITE then
      command_moved := true;
      if request then
        staging_late := true;
      end;
    elsif master != NO_ACCESS then
      checking := true;
      quiet_start := !pixel_reset_activity();
      ahb := AHB_CROSS;
      switch master
      case WRITE_ACCESS:
        ahb_kind := WRITE;
      case READ_ACCESS:
        ahb_kind := READ;
      else
        ahb_kind := TOP;
      end;
    end;
    if ahb = AHB_CROSS & master = NO_ACCESS then
      if !ready_seen then
        assert !quiet_start "access refused with no pixel reset";
        ahb := AHB_IDLE;
        undefine ahb_kind;
        issued := false;
      elsif done then
        assert ack_age = 0 "acknowledge of another access";
        switch ahb_kind
        case WRITE:
          for p: partition_t do
            assert applied[p][0] "write answered OKAY without taking effect";
          end;
        case READ, TOP:
          assert response.age = 0 & response.good "read answered with another access's data";
          assert !response_moved "read data sampled while it changes";
        end;
        ahb := AHB_IDLE;
        undefine ahb_kind;
        issued := false;
      elsif start then
        issued := true;
      end;
    end;
  end;

  response_moved := false;
end;
end;

invariant "no request lost"
  forall p: partition_t do
    (checking & loader = LOADER_WAIT & pending[p] & !logic_reset) -> (cfg_req | port[p] != PORT_IDLE)
  end;

liveness "bus returns to idle"
  ahb = AHB_IDLE;
