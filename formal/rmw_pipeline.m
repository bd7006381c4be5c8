-- Read-modify-write pipeline

const
  ROWS : 2;
  COUNT_MODULUS : 4;
  EXTRA_STAGE : true;
  FORWARDING : true;
  LANE_EDGES : 3;
  CARRY_BUDGET : 8;

type
  row_t : 0..ROWS-1;
  count_t : 0..COUNT_MODULUS-1;
  increment_t : 1..2;
  age_t : 0..7;

  request_t : record
    valid : boolean;
    row : row_t;
    increment : increment_t;
    value : count_t;
    age : age_t;
    waited : boolean;
  end;

  forward_t : record
    fresh : boolean;
    row : row_t;
    sum : count_t;
  end;

var
  memory : array [row_t] of count_t;
  expected : array [row_t] of count_t;
  port : request_t;
  extra : request_t;
  request : request_t;
  bank_read : request_t;
  data : request_t;
  forward : forward_t;

function busy() : boolean;
begin
  return port.valid | extra.valid | request.valid | bank_read.valid | data.valid;
end;

function older(r : request_t) : request_t;
var next : request_t;
begin
  next := r;
  if next.valid & next.age < 7 then
    next.age := next.age + 1;
  end;
  return next;
end;

procedure empty(var r : request_t);
begin
  undefine r;
  r.valid := false;
end;

startstate "banks cleared"
begin
  for r : row_t do
    memory[r] := 0;
    expected[r] := 0;
  end;
  empty(port);
  empty(extra);
  empty(request);
  empty(bank_read);
  empty(data);
  undefine forward;
  forward.fresh := false;
end;

-- One core_clk edge. The lane launches at most one spill every second cycle.
ruleset launch : boolean; row : row_t; increment : increment_t do
  rule "core_clk edge"
    !(launch & port.valid)
  ==>
  var
    base : count_t;
    arriving : request_t;
    next_bank_read : request_t;
  begin
    -- write the data stage, forwarding a sum written one edge ago
    if data.valid then
      base := data.value;
      if FORWARDING & forward.fresh & forward.row = data.row then
        base := forward.sum;
      end;
      memory[data.row] := (base + data.increment) % COUNT_MODULUS;

      assert LANE_EDGES + data.age + 1 <= CARRY_BUDGET | data.waited
        "carry written after the budget with no other row pending";
      assert LANE_EDGES + data.age <= CARRY_BUDGET
        "carry written more than one cycle after the budget";
      forward.fresh := true;
      forward.row := data.row;
      forward.sum := memory[data.row];
    else
      undefine forward;
      forward.fresh := false;
    end;

    -- read the request's row unless the port holds a write
    empty(next_bank_read);
    if request.valid & !data.valid then
      next_bank_read := older(request);
      next_bank_read.value := memory[request.row];
      empty(request);
    elsif request.valid then
      assert !request.waited "request waited twice";
      request.waited := true;
    end;

    -- advance the stages
    data := older(bank_read);
    bank_read := next_bank_read;
    arriving := port;
    if EXTRA_STAGE then
      arriving := extra;
      extra := older(port);
    end;
    if arriving.valid then
      assert !request.valid "request register still full";
      request := older(arriving);
    elsif request.valid then
      request := older(request);
    end;

    -- launch a spill and add it to the expected sum
    empty(port);
    if launch then
      port.valid := true;
      port.row := row;
      port.increment := increment;
      port.age := 0;
      port.waited := false;
      expected[row] := (expected[row] + increment) % COUNT_MODULUS;
    end;
  end;
end;

invariant "every increment written exactly once"
  busy() | forall r : row_t do memory[r] = expected[r] end;
