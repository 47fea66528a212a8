-- Register port handshake

const
  -- 0 is the design, 1 resets the handshake flops of both sides from either reset pin
  DESIGN: 0;
  -- false checks the first reset table, which allowed no acknowledge of a lost access
  LOST_ACK_ALLOWED: true;
  -- false lets the host hold cfg_req through rst_cfg_n
  HOST_DROPS_REQUEST: true;
  -- false keeps done set after the request falls, a seeded fault for the liveness check
  DONE_RELEASE: true;
  MIN_CFG_EDGES: 4;
  MIN_CORE_EDGES: 4;

type
  host_state_t: enum { HOST_IDLE, HOST_WAIT, HOST_DROP };
  op_t: enum { OP_WRITE, OP_READ };
  value_t: 0..2;
  cfg_count_t: 0..MIN_CFG_EDGES;
  core_count_t: 0..MIN_CORE_EDGES;
  stage_t: 0..2;

var
  -- reset pins, true while asserted
  cfg_pin: boolean;
  core_pin: boolean;

  -- assertion length in edges of each clock
  cfg_pin_cfg_edges: cfg_count_t;
  cfg_pin_core_edges: core_count_t;
  core_pin_cfg_edges: cfg_count_t;
  core_pin_core_edges: core_count_t;

  -- release synchronizers, a domain runs at stage 2
  cfg_stage: stage_t;
  cfg_stage_late: boolean;
  core_stage: stage_t;
  core_stage_late: boolean;

  -- host
  host_state: host_state_t;
  cfg_req: boolean;
  host_op: op_t;
  host_tag: boolean;

  -- clk_cfg side
  pend: boolean;
  cfg_ack: boolean;
  done_sync1: boolean;
  done_sync2: boolean;
  core_reset_sync1: boolean;
  core_reset_sync2: boolean;
  core_reset_late: boolean;
  hold_op: op_t;
  hold_tag: boolean;

  -- clk_core side
  req_sync1: boolean;
  req_sync2: boolean;
  done: boolean;
  cfg_reset_sync1: boolean;
  cfg_reset_sync2: boolean;
  cfg_reset_late: boolean;
  reg_low: value_t;
  reg_high: value_t;
  rdata_low: value_t;
  rdata_high: value_t;

  -- checker state
  host_new: boolean;
  hold_current: boolean;
  hold_performed: boolean;
  hold_lost: boolean;
  hold_acked: boolean;
  rdata_valid: boolean;
  quiet: boolean;

function write_value(tag: boolean): value_t;
begin
  if tag then
    return 2;
  else
    return 1;
  end;
end;

procedure count_cfg_edge(var count: cfg_count_t);
begin
  if count < MIN_CFG_EDGES then
    count := count + 1;
  end;
end;

procedure count_core_edge(var count: core_count_t);
begin
  if count < MIN_CORE_EDGES then
    count := count + 1;
  end;
end;

-- A first synchronizer flop that samples a changing input can resolve to the old value once.
procedure sample(input: boolean; late_allowed: boolean; var first: boolean; var late: boolean);
begin
  if input != first & late_allowed & !late then
    late := true;
  else
    first := input;
    late := false;
  end;
end;

procedure release_step(pin: boolean; late_allowed: boolean; var stage: stage_t; var late: boolean);
begin
  if pin then
    stage := 0;
    late := false;
  elsif stage = 0 & late_allowed & !late then
    late := true;
  elsif stage < 2 then
    stage := stage + 1;
    late := false;
  end;
end;

procedure drop_ack();
begin
  assert cfg_pin | !cfg_req "cfg_ack fell while cfg_req was high";
  cfg_ack := false;
end;

procedure clear_cfg_side();
begin
  if cfg_ack then
    drop_ack();
  end;
  pend := false;
  done_sync1 := false;
  done_sync2 := false;
  core_reset_sync1 := true;
  core_reset_sync2 := true;
  core_reset_late := false;
end;

procedure clear_core_side();
begin
  req_sync1 := false;
  req_sync2 := false;
  done := false;
  cfg_reset_sync1 := true;
  cfg_reset_sync2 := true;
  cfg_reset_late := false;
end;

procedure start_request(op: op_t);
begin
  cfg_req := true;
  host_op := op;
  host_tag := !host_tag;
  host_state := HOST_WAIT;
  host_new := true;
end;

procedure perform();
begin
  assert !hold_performed "access performed twice between core resets";
  assert !hold_acked "access performed again after its acknowledge";
  if hold_op = OP_WRITE then
    reg_low := write_value(hold_tag);
    reg_high := write_value(hold_tag);
  else
    rdata_low := reg_low;
    rdata_high := reg_high;
    rdata_valid := true;
  end;
  hold_performed := true;
end;

function cfg_running(): boolean;
begin
  return cfg_stage = 2 & (DESIGN = 0 | core_stage = 2);
end;

function core_handshake_running(): boolean;
begin
  return core_stage = 2 & (DESIGN = 0 | cfg_stage = 2);
end;

procedure cfg_edge(raise: boolean; op: op_t; late_sync: boolean; late_release: boolean);
var
  req_before: boolean;
  ack_before: boolean;
  next_pend: boolean;
  next_ack: boolean;
begin
  req_before := cfg_req;
  ack_before := cfg_ack;

  -- count reset length
  if cfg_pin then
    count_cfg_edge(cfg_pin_cfg_edges);
  end;
  if core_pin then
    count_cfg_edge(core_pin_cfg_edges);
  end;

  -- clk_cfg side of the handshake
  if cfg_running() then
    next_pend := pend;
    next_ack := cfg_ack;

    -- load the held request
    if !pend & !cfg_ack & req_before & !done_sync2 then
      assert !req_sync1 & !req_sync2 & !done "held request reloaded while the core can sample it";
      next_pend := true;
      if host_new then
        host_new := false;
        hold_current := true;
        hold_performed := false;
        hold_lost := false;
        hold_acked := false;
        rdata_valid := false;
      end;
      hold_op := host_op;
      hold_tag := host_tag;
    end;

    -- acknowledge
    if pend & done_sync2 & !core_reset_sync2 then
      assert host_state = HOST_WAIT & hold_current "cfg_ack rose with no request waiting";
      assert !hold_acked "cfg_ack rose twice for one request";
      assert hold_performed | (LOST_ACK_ALLOWED & hold_lost) "cfg_ack rose before the access took effect";
      assert !(core_pin & core_pin_cfg_edges >= 3) "cfg_ack rose during a core reset";
      next_ack := true;
      next_pend := false;
      hold_acked := true;
    end;

    -- release
    if cfg_ack & !req_before & !done_sync2 then
      drop_ack();
      next_ack := false;
    end;

    -- an unexpected done is an error
    if done_sync1 & !done_sync2 then
      assert pend "done arrived with no request pending";
    end;

    pend := next_pend;
    cfg_ack := next_ack;
    done_sync2 := done_sync1;
    done_sync1 := done;
    core_reset_sync2 := core_reset_sync1;
    sample(core_stage < 2, late_sync, core_reset_sync1, core_reset_late);
  end;
  release_step(cfg_pin, late_release, cfg_stage, cfg_stage_late);

  -- host
  if !cfg_pin | !HOST_DROPS_REQUEST then
    if host_state = HOST_IDLE then
      if raise then
        start_request(op);
      end;
    elsif host_state = HOST_WAIT then
      if ack_before then
        if host_op = OP_READ then
          assert rdata_valid "read data of another access";
          assert rdata_low = rdata_high "read data torn";
        end;
        cfg_req := false;
        undefine host_op;
        host_state := HOST_DROP;
      end;
    elsif !ack_before then
      host_state := HOST_IDLE;
      if raise then
        start_request(op);
      end;
    end;
  end;
end;

procedure core_edge(late_sync: boolean; late_release: boolean);
var
  next_done: boolean;
begin
  -- count reset length
  if cfg_pin then
    count_core_edge(cfg_pin_core_edges);
  end;
  if core_pin then
    count_core_edge(core_pin_core_edges);
  end;

  -- clk_core side of the handshake
  if core_handshake_running() then
    -- an unexpected request is an error
    if req_sync1 & !req_sync2 & !cfg_reset_sync2 then
      assert !done "request arrived before the last one was released";
    end;

    -- a configuration reset seen here clears done and stops accesses
    next_done := done;
    if cfg_reset_sync2 then
      next_done := false;
    elsif req_sync2 & !done then
      perform();
      next_done := true;
    elsif !req_sync2 & done & DONE_RELEASE then
      next_done := false;
    end;
    done := next_done;
    req_sync2 := req_sync1;
    req_sync1 := pend;
    cfg_reset_sync2 := cfg_reset_sync1;
    sample(cfg_stage < 2, late_sync, cfg_reset_sync1, cfg_reset_late);
  end;
  release_step(core_pin, late_release, core_stage, core_stage_late);
end;

procedure assert_cfg_pin();
begin
  cfg_pin := true;
  cfg_pin_cfg_edges := 0;
  cfg_pin_core_edges := 0;
  cfg_stage := 0;
  cfg_stage_late := false;
  clear_cfg_side();

  -- host drops its request
  if HOST_DROPS_REQUEST | host_state != HOST_WAIT then
    hold_current := false;
    host_new := false;
    cfg_req := false;
    undefine host_op;
    host_state := HOST_IDLE;
  end;

  if DESIGN = 1 then
    clear_core_side();
  end;
end;

startstate
begin
  cfg_pin := true;
  core_pin := true;
  cfg_pin_cfg_edges := 0;
  cfg_pin_core_edges := 0;
  core_pin_cfg_edges := 0;
  core_pin_core_edges := 0;
  cfg_stage := 0;
  cfg_stage_late := false;
  core_stage := 0;
  core_stage_late := false;

  host_state := HOST_IDLE;
  cfg_req := false;
  undefine host_op;
  host_tag := false;

  cfg_ack := false;
  clear_cfg_side();
  hold_op := OP_WRITE;
  hold_tag := false;

  clear_core_side();
  reg_low := 0;
  reg_high := 0;
  rdata_low := 0;
  rdata_high := 0;

  host_new := false;
  hold_current := false;
  hold_performed := false;
  hold_lost := false;
  hold_acked := true;
  rdata_valid := false;
  quiet := false;
end;

ruleset raise: boolean; op: op_t; late_sync: boolean; late_release: boolean do
  rule "clk_cfg edge"
    true
  ==>
  begin
    cfg_edge(raise, op, late_sync, late_release);
  end;
end;

ruleset late_sync: boolean; late_release: boolean do
  rule "clk_core edge"
    true
  ==>
  begin
    core_edge(late_sync, late_release);
  end;
end;

rule "assert rst_cfg_n"
  !cfg_pin & !quiet
==>
begin
  assert_cfg_pin();
end;

-- The first reset scheme cleared the core side at once, inside a write's setup window.
ruleset low_taken: boolean; high_taken: boolean do
  rule "assert rst_cfg_n during a core write"
    DESIGN = 1 & !cfg_pin & !quiet & core_handshake_running() & !cfg_reset_sync2
      & req_sync2 & !done & hold_op = OP_WRITE
  ==>
  begin
    if low_taken then
      reg_low := write_value(hold_tag);
    end;
    if high_taken then
      reg_high := write_value(hold_tag);
    end;
    assert_cfg_pin();
  end;
end;

rule "release rst_cfg_n"
  cfg_pin & cfg_pin_cfg_edges = MIN_CFG_EDGES & cfg_pin_core_edges = MIN_CORE_EDGES
==>
begin
  cfg_pin := false;
  undefine cfg_pin_cfg_edges;
  undefine cfg_pin_core_edges;
end;

rule "assert rst_core_n"
  !core_pin & !quiet
==>
begin
  core_pin := true;
  core_pin_cfg_edges := 0;
  core_pin_core_edges := 0;
  core_stage := 0;
  core_stage_late := false;
  clear_core_side();
  reg_low := 0;
  reg_high := 0;

  -- effect of a performed access is lost
  if hold_performed then
    hold_lost := true;
  end;
  hold_performed := false;

  if DESIGN = 1 then
    clear_cfg_side();
  end;
end;

rule "release rst_core_n"
  core_pin & core_pin_cfg_edges = MIN_CFG_EDGES & core_pin_core_edges = MIN_CORE_EDGES
==>
begin
  core_pin := false;
  undefine core_pin_cfg_edges;
  undefine core_pin_core_edges;
end;

rule "stop resets"
  !quiet
==>
begin
  quiet := true;
end;

invariant "no partial write"
  reg_low = reg_high;

invariant "cfg_ack low during rst_cfg_n"
  cfg_pin -> !cfg_ack;

liveness "host completes without further resets"
  quiet & !cfg_pin & !core_pin & host_state = HOST_IDLE;

cover "read acknowledged"
  host_state = HOST_DROP & cfg_ack & hold_op = OP_READ;

cover "request raised during a core reset"
  pend & core_pin;

cover "cfg_ack held through a core reset"
  cfg_ack & core_pin & cfg_req;

cover "access served again after a core reset"
  hold_performed & hold_lost;

cover "cfg_ack after the access was lost"
  cfg_ack & hold_lost & !hold_performed;

cover "abandoned access performed"
  hold_performed & !hold_current & !cfg_pin;
