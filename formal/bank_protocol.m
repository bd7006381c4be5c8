-- Bank ownership protocol

const
  LANES : 2;
  ROWS : 2;

  -- design rules, each cleared in one broken variant
  RX_RESET_GIVE_UP : true;
  SWAP_ON_DRAINED : true;
  ENABLE_AFTER_DRAIN : true;
  ANSWER_SEQUENCE_CHECK : true;
  NEWEST_COMMAND_KEPT : true;

  -- events the environment may cause
  TIMEOUT_ENABLED : true;
  CORE_RESET : true;
  ABORT_ENABLED : true;

  -- progress is checked in a smaller configuration
  CHECK_PROGRESS : false;

type
  lane_t : 0..LANES-1;
  row_t : 0..ROWS-1;
  sequence_t : 0..1;
  bank_t : 0..1;
  slot_t : 0..1;
  fill_t : 0..2;
  lane_set_t : 0..(1 << LANES) - 1;

  down_kind_t : enum { PHASE_LOAD, ARM, STOP };
  up_kind_t : enum { PHASE_DONE, WINDOW_END, SPILL };

  down_t : record
    kind : down_kind_t;
    bank : bank_t;
    sequence : sequence_t;
    fresh : boolean;
  end;

  up_t : record
    kind : up_kind_t;
    row : row_t;
    bank : bank_t;
    last : boolean;
    flush : boolean;
    sequence : sequence_t;
    fresh : boolean;
  end;

  down_queue_t : record
    fill : fill_t;
    entry : array [slot_t] of down_t;
  end;

  up_queue_t : record
    fill : fill_t;
    entry : array [slot_t] of up_t;
  end;

  lane_state_t : enum { IDLE, COUNTING, FLUSHING };

  lane_rec_t : record
    state : lane_state_t;
    bank : bank_t;
    next_row : row_t;
    rx_reset : boolean;
    link_dead : boolean;
    rx_sequence : sequence_t;
    rx_fresh : boolean;
  end;

  top_step_t : enum { CLEARING, STOPPED, DESKEW, READY, DWELL, ENDED };
  bank_state_t : enum { DIRTY, CLEAN, ACCUMULATING, FITTING };

var
  -- lanes and their links
  lane : array [lane_t] of lane_rec_t;
  down : array [lane_t] of down_queue_t;
  up : array [lane_t] of up_queue_t;

  -- read-modify-write units
  unit : array [lane_t] of up_t;
  unit_busy : array [lane_t] of boolean;
  drained : array [lane_t] of boolean;

  -- dwell control
  step : top_step_t;
  stopping : boolean;
  sequence : array [lane_t] of sequence_t;
  phase_set : array [lane_t] of boolean;
  ctl_enable : array [lane_t] of boolean;
  answer_pending : array [lane_t] of boolean;
  rx_reset_seen : array [lane_t] of boolean;
  window_pending : array [lane_t] of boolean;
  drain_owed : array [lane_t] of boolean;
  swap_due : boolean;
  accumulation_bank : bank_t;
  fitter_busy : boolean;

  -- ghost state
  bank_state : array [bank_t] of bank_state_t;
  flushed : array [lane_t] of array [row_t] of boolean;

function capacity(l : lane_t) : fill_t;
begin
  return (l = 0) ? 1 : 2;
end;

function down_room(l : lane_t) : boolean;
begin
  return down[l].fill < capacity(l);
end;

function up_room(l : lane_t) : boolean;
begin
  return up[l].fill < capacity(l);
end;

-- Mark every earlier phase command and answer of the lane as stale.
procedure supersede(l : lane_t);
begin
  for s : slot_t do
    if s < down[l].fill & down[l].entry[s].kind = PHASE_LOAD then
      down[l].entry[s].fresh := false;
    end;
    if s < up[l].fill & up[l].entry[s].kind = PHASE_DONE then
      up[l].entry[s].fresh := false;
    end;
  end;
  if !isundefined(lane[l].rx_sequence) then
    lane[l].rx_fresh := false;
  end;
end;

procedure send_down(l : lane_t; kind : down_kind_t; bank : bank_t);
begin
  assert down_room(l) "control register stage overrun";
  if kind = PHASE_LOAD then
    supersede(l);
  end;
  alias m : down[l].entry[down[l].fill] do
    m.kind := kind;
    if kind = ARM then
      m.bank := bank;
    end;
    if kind = PHASE_LOAD then
      sequence[l] := 1 - sequence[l];
      m.sequence := sequence[l];
      m.fresh := true;
    end;
  end;
  down[l].fill := down[l].fill + 1;
end;

procedure send_up(l : lane_t; kind : up_kind_t; row : row_t; last : boolean);
begin
  alias m : up[l].entry[up[l].fill] do
    m.kind := kind;
    if kind = SPILL then
      m.row := row;
      m.last := last;
      m.flush := lane[l].state = FLUSHING;
      m.bank := lane[l].bank;
    elsif kind = PHASE_DONE then
      m.sequence := lane[l].rx_sequence;
      m.fresh := lane[l].rx_fresh;
    end;
  end;
  up[l].fill := up[l].fill + 1;
end;

procedure pop_down(l : lane_t);
begin
  down[l].entry[0] := down[l].entry[1];
  undefine down[l].entry[1];
  down[l].fill := down[l].fill - 1;
end;

procedure pop_up(l : lane_t);
begin
  up[l].entry[0] := up[l].entry[1];
  undefine up[l].entry[1];
  up[l].fill := up[l].fill - 1;
end;

function lane_quiet(l : lane_t) : boolean;
begin
  return lane[l].state = IDLE & !unit_busy[l] & !drained[l]
       & forall s : slot_t do s >= down[l].fill | down[l].entry[s].kind != ARM end
       & forall s : slot_t do s >= up[l].fill | up[l].entry[s].kind = PHASE_DONE end;
end;

procedure set_enable(l : lane_t; value : boolean);
begin
  if ctl_enable[l] != value then
    assert lane_quiet(l) "ctl_enable changed while the lane is busy";
    ctl_enable[l] := value;
  end;
end;

function in_set(enable : lane_set_t; l : lane_t) : boolean;
var rest : lane_set_t;
begin
  rest := enable;
  for i : lane_t do
    if i < l then
      rest := rest / 2;
    end;
  end;
  return rest % 2 = 1;
end;

procedure command_phase(enable : lane_set_t);
begin
  for l : lane_t do
    phase_set[l] := in_set(enable, l);
    if phase_set[l] | !drain_owed[l] | !ENABLE_AFTER_DRAIN then
      set_enable(l, phase_set[l]);
    end;
    answer_pending[l] := phase_set[l];
    rx_reset_seen[l] := lane[l].rx_reset;
    if phase_set[l] then
      send_down(l, PHASE_LOAD, 0);
    end;
  end;
  step := DESKEW;
end;

procedure swap_banks();
begin
  for l : lane_t do
    if drain_owed[l] then
      for r : row_t do
        assert flushed[l][r] "bank swapped before a lane's flush was written";
      end;
    end;
    drain_owed[l] := false;
  end;
  assert !fitter_busy "bank swapped while the fitter holds the other bank";
  assert bank_state[accumulation_bank] = ACCUMULATING "swapped bank was not accumulating";
  bank_state[accumulation_bank] := FITTING;
  fitter_busy := true;
  accumulation_bank := 1 - accumulation_bank;
  swap_due := false;
end;

procedure reset_core();
begin
  for l : lane_t do
    lane[l].state := IDLE;
    undefine lane[l].bank;
    undefine lane[l].next_row;
    undefine lane[l].rx_sequence;
    undefine lane[l].rx_fresh;
    down[l].fill := 0;
    undefine down[l].entry;
    up[l].fill := 0;
    undefine up[l].entry;
    unit_busy[l] := false;
    undefine unit[l];
    drained[l] := false;
    phase_set[l] := false;
    sequence[l] := 0;
    ctl_enable[l] := false;
    answer_pending[l] := false;
    rx_reset_seen[l] := false;
    window_pending[l] := false;
    drain_owed[l] := false;
    for r : row_t do
      flushed[l][r] := false;
    end;
  end;
  step := CLEARING;
  stopping := false;
  swap_due := false;
  accumulation_bank := 0;
  fitter_busy := false;
  for b : bank_t do
    bank_state[b] := DIRTY;
  end;
end;

startstate "core reset"
begin
  for l : lane_t do
    lane[l].rx_reset := false;
    lane[l].link_dead := false;
  end;
  reset_core();
end;

-- Resets and link faults

rule "core reset"
  CORE_RESET
==>
begin
  reset_core();
end;

ruleset l : lane_t do
  rule "rx reset asserted"
    !lane[l].rx_reset
  ==>
  begin
    lane[l].rx_reset := true;
    undefine lane[l].rx_sequence;
    undefine lane[l].rx_fresh;
    rx_reset_seen[l] := true;
  end;

  rule "link drops for good"
    !lane[l].link_dead
  ==>
  begin
    lane[l].rx_reset := true;
    lane[l].link_dead := true;
    undefine lane[l].rx_sequence;
    undefine lane[l].rx_fresh;
    rx_reset_seen[l] := true;
  end;

  rule "rx reset released"
    lane[l].rx_reset & !lane[l].link_dead
  ==>
  begin
    lane[l].rx_reset := false;
  end;
end;

-- Lane partition

ruleset l : lane_t do
  -- Commands still in the register stages when ctl_enable falls travel ahead of
  -- it, so the lane takes them while its clocks still run.
  rule "lane takes a command"
    down[l].fill > 0
  ==>
  begin
    alias m : down[l].entry[0] do
      switch m.kind
      case PHASE_LOAD:
        if !lane[l].rx_reset
           & (NEWEST_COMMAND_KEPT | isundefined(lane[l].rx_sequence)) then
          lane[l].rx_sequence := m.sequence;
          lane[l].rx_fresh := m.fresh;
        end;
      case ARM:
        assert ctl_enable[l] "arm reached a disabled lane";
        assert lane[l].state = IDLE "arm reached a lane whose window or flush is in progress";
        lane[l].state := COUNTING;
        lane[l].bank := m.bank;
      case STOP:
        -- the window may end at any time, so a stop needs no action here
      end;
    end;
    pop_down(l);
  end;

  rule "rx side applies the phase"
    ctl_enable[l] & !lane[l].rx_reset & !isundefined(lane[l].rx_sequence) & up_room(l)
  ==>
  begin
    send_up(l, PHASE_DONE, 0, false);
    undefine lane[l].rx_sequence;
    undefine lane[l].rx_fresh;
  end;

  rule "window ends"
    ctl_enable[l] & lane[l].state = COUNTING & up_room(l)
  ==>
  begin
    send_up(l, WINDOW_END, 0, false);
    lane[l].state := FLUSHING;
    lane[l].next_row := 0;
  end;

  rule "lane flushes a row"
    ctl_enable[l] & lane[l].state = FLUSHING & up_room(l)
  ==>
  begin
    send_up(l, SPILL, lane[l].next_row, lane[l].next_row = ROWS - 1);
    if lane[l].next_row = ROWS - 1 then
      lane[l].state := IDLE;
      undefine lane[l].next_row;
      undefine lane[l].bank;
    else
      lane[l].next_row := lane[l].next_row + 1;
    end;
  end;
end;

-- Top: lane reports and read-modify-write units

ruleset l : lane_t do
  rule "top takes a lane report"
    up[l].fill > 0 & (up[l].entry[0].kind != SPILL | !unit_busy[l])
  ==>
  begin
    alias m : up[l].entry[0] do
      switch m.kind
      case PHASE_DONE:
        if step = DESKEW & phase_set[l] & answer_pending[l]
           & (m.sequence = sequence[l] | !ANSWER_SEQUENCE_CHECK) then
          assert m.fresh "phase answer to an earlier command taken";
          answer_pending[l] := false;
        end;
      case WINDOW_END:
        assert window_pending[l] "window end from a lane with no window";
        window_pending[l] := false;
      case SPILL:
        assert ctl_enable[l] "spill from a disabled lane";
        unit[l] := m;
        unit_busy[l] := true;
      end;
    end;
    pop_up(l);
  end;

  rule "unit writes a row"
    unit_busy[l] & !drained[l]
  ==>
  begin
    alias m : unit[l] do
      assert !(fitter_busy & bank_state[m.bank] = FITTING)
        "read-modify-write touched the fitter's bank";
      assert bank_state[m.bank] = ACCUMULATING "row written into a bank that is not accumulating";
      if m.flush then
        assert !flushed[l][m.row] "flush row written twice";
        flushed[l][m.row] := true;
      end;
      if m.last then
        for r : row_t do
          assert flushed[l][r] "last row written before the rest of its flush";
        end;
        drained[l] := true;
      end;
    end;
    undefine unit[l];
    unit_busy[l] := false;
  end;

  rule "dwell control takes a drain report"
    drained[l]
  ==>
  begin
    drained[l] := false;
    if SWAP_ON_DRAINED then
      assert drain_owed[l] "drain report from a lane that owes none";
      drain_owed[l] := false;
    end;
    if !phase_set[l] & ENABLE_AFTER_DRAIN then
      set_enable(l, false);
    end;
  end;

  rule "deskew gives a lane up"
    step = DESKEW & answer_pending[l] & (TIMEOUT_ENABLED | RX_RESET_GIVE_UP & rx_reset_seen[l])
  ==>
  begin
    answer_pending[l] := false;
  end;
end;

-- Top: dwell control

rule "bank clear ends"
  step = CLEARING
==>
begin
  for b : bank_t do
    bank_state[b] := CLEAN;
  end;
  step := STOPPED;
end;

-- The lane set stands for LANE_ENABLE as sampled at the command. START comes
-- through the APB crossing, tens of cycles after the sweep before it ended, so
-- every register stage between the lanes and the top has emptied by then.
ruleset enable : lane_set_t do
  rule "START"
    step = STOPPED & forall l : lane_t do down[l].fill = 0 & up[l].fill = 0 end
  ==>
  begin
    stopping := false;
    command_phase(enable);
  end;

  rule "next phase commanded"
    step = ENDED & !stopping & forall l : lane_t do down_room(l) end
  ==>
  begin
    command_phase(enable);
  end;
end;

rule "deskew done"
  step = DESKEW & forall l : lane_t do !answer_pending[l] end
==>
begin
  step := READY;
end;

rule "arm"
  step = READY & !stopping & !swap_due & forall l : lane_t do down_room(l) end
==>
begin
  assert bank_state[accumulation_bank] = CLEAN "window armed on a bank that is not clear";
  bank_state[accumulation_bank] := ACCUMULATING;
  for l : lane_t do
    if phase_set[l] then
      send_down(l, ARM, accumulation_bank);
      window_pending[l] := true;
      drain_owed[l] := true;
      for r : row_t do
        flushed[l][r] := false;
      end;
    end;
  end;
  step := DWELL;
end;

rule "every window ended"
  step = DWELL & forall l : lane_t do !window_pending[l] end
==>
begin
  swap_due := true;
  step := ENDED;
end;

rule "last phase of the sweep"
  step = ENDED & !stopping
==>
begin
  stopping := true;
end;

rule "ABORT"
  ABORT_ENABLED & (step = DESKEW | step = READY | step = DWELL) & !stopping
  & forall l : lane_t do down_room(l) end
==>
begin
  stopping := true;
  if step = DWELL then
    for l : lane_t do
      if window_pending[l] then
        send_down(l, STOP, 0);
      end;
    end;
  else
    for l : lane_t do
      answer_pending[l] := false;
    end;
    step := ENDED;
  end;
end;

rule "banks swap"
  swap_due & !fitter_busy
  & forall l : lane_t do
      SWAP_ON_DRAINED ? !drain_owed[l] : (!drain_owed[l] | lane[l].state = IDLE & !window_pending[l])
    end
==>
begin
  swap_banks();
end;

rule "sweep done"
  step = ENDED & stopping & !swap_due & !fitter_busy
==>
begin
  for l : lane_t do
    answer_pending[l] := false;
    phase_set[l] := false;
    set_enable(l, false);
  end;
  step := STOPPED;
end;

rule "fitter releases its bank"
  fitter_busy
==>
begin
  for b : bank_t do
    if bank_state[b] = FITTING then
      bank_state[b] := CLEAN;
    end;
  end;
  fitter_busy := false;
end;

-- Properties

invariant "fitter bank is never the accumulation bank"
  fitter_busy -> bank_state[accumulation_bank] != FITTING;

liveness "a window can always be armed again"
  !CHECK_PROGRESS | step = DWELL;

liveness "every window can always end"
  !CHECK_PROGRESS | step = ENDED;
