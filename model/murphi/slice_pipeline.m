-- ----------------------------------------------------------------------------
-- slice_pipeline.m
-- Slice pipeline against in-order checking rules
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes
-- ============================================================================

const
  AGENTS       : 2;
  LINES        : 1;
  FIELDS       : 2;
  VALUES       : 3;
  SLOTS        : 1;

  -- The slice takes the clear at the sixth edge after the edge at which the
  -- port's ready falls, after five idle cycles at its input.
  CLEAR_EDGE   : 6;

  -- VALUES ** FIELDS, with two fields
  DATA_CODES   : VALUES * VALUES;
  ROWS         : AGENTS * LINES;

  -- The sweep runs past the modelled rows, to stand for the other rows of
  -- the macro, so that it outlasts the pipeline and the clear drain as the
  -- full sweep does.
  SWEEP_CYCLES : CLEAR_EDGE + 2;

  -- a clear requested early in the sweep after reset
  READY_WAIT   : 2 * SWEEP_CYCLES + CLEAR_EDGE + 3;

  MAP_CODES    : AGENTS * SLOTS * (1 + LINES * FIELDS);
  STORE_OPS    : FIELDS * VALUES;

-- ============================================================================
-- Types
-- ============================================================================

type
  Agent      : 0 .. AGENTS - 1;
  Line       : 0 .. LINES - 1;
  Field      : 0 .. FIELDS - 1;
  Value      : 0 .. VALUES - 1;
  Slot       : 0 .. SLOTS - 1;
  SweepRow   : 0 .. SWEEP_CYCLES - 1;
  DataCode   : 0 .. DATA_CODES - 1;
  MapCode    : 0 .. MAP_CODES;
  Operation  : 0 .. STORE_OPS;
  DrainCount : 0 .. CLEAR_EDGE - 2;
  ReadyWait  : 0 .. READY_WAIT;

  Row       : array [Field] of Value;
  FieldSet  : array [Field] of boolean;
  Rows      : array [Agent] of array [Line] of Row;
  LastStore : array [Agent] of array [Slot] of Value;

  MapEntry : record
    valid : boolean;
    line  : Line;
    field : Field;
  end;

  Kind : enum { LOAD, STORE };

  OwnSlot : record
    hit   : boolean;
    field : Field;
    last  : Value;
  end;

  Stage : record
    valid  : boolean;
    kind   : Kind;
    agent  : Agent;
    line   : Line;
    match  : boolean;
    source : Row;
    own    : array [Slot] of OwnSlot;
  end;

  Outcome : record
    hit    : boolean;
    own    : boolean;
    mask   : FieldSet;
    value  : Value;
    bound  : Value;
    merged : Row;
  end;

  TopPhase : enum { TOP_IDLE, TOP_DRAIN, TOP_WAIT_LOW, TOP_WAIT_HIGH };

-- ============================================================================
-- State
-- ============================================================================

var
  -- top port and clear sequence
  top_ready   : boolean;
  slice_ready : boolean;
  top_phase   : TopPhase;
  top_drain   : DrainCount;
  cfg_clear   : boolean;
  port_valid  : boolean;

  -- slice
  in_ready   : boolean;
  p0_valid   : boolean;
  p1         : Stage;
  forward    : Row;
  macro      : Rows;
  last_store : LastStore;
  map        : array [Agent] of array [Slot] of MapEntry;
  sweeping   : boolean;
  sweep_row  : SweepRow;

  -- between the two steps of an edge
  compared     : boolean;
  written      : boolean;
  old_row      : Row;
  forward_next : Row;

  -- in-order reference
  spec_rows     : Rows;
  spec_last     : LastStore;
  clear_pending : boolean;
  ready_wait    : ReadyWait;

-- ============================================================================
-- Functions
-- ============================================================================

function Decode(code : DataCode) : Row;
var
  data : Row;
  rest : DataCode;
begin
  rest := code;
  for f : Field do
    data[f] := rest % VALUES;
    rest := rest / VALUES;
  end;
  return data;
end;

function ZeroRow() : Row;
var
  row : Row;
begin
  for f : Field do
    row[f] := 0;
  end;
  return row;
end;

function Larger(a : Value; b : Value) : Value;
begin
  if a > b then
    return a;
  end;
  return b;
end;

function Owns(entry : MapEntry; line : Line; field : Field) : boolean;
begin
  return entry.valid & entry.line = line & entry.field = field;
end;

procedure Finish(data : Row; var result : Outcome);
var
  found : boolean;
begin
  result.hit := false;
  found := false;
  for f : Field do
    if result.mask[f] then
      result.hit := true;
      if !found then
        found := true;
        result.value := data[f];
      end;
    end;
  end;
  if !result.hit then
    undefine result.value;
    undefine result.bound;
  end;
end;

-- ============================================================================
-- Reference
-- ============================================================================

-- Loads and stores take effect in the order in which the port took them.
procedure SpecLoad(agent : Agent; line : Line; data : Row; var result : Outcome);
var
  own   : boolean;
  bound : Value;
  found : boolean;
begin
  result.own := false;
  found := false;
  for f : Field do
    own := false;
    bound := spec_rows[agent][line][f];
    for s : Slot do
      if Owns(map[agent][s], line, f) then
        if data[f] < spec_last[agent][s] then
          own := true;
        end;
        bound := Larger(bound, spec_last[agent][s]);
      end;
    end;
    result.mask[f] := own | data[f] < spec_rows[agent][line][f];
    if own then
      result.own := true;
    end;
    if result.mask[f] & !found then
      found := true;
      result.bound := bound;
    end;
    result.merged[f] := Larger(data[f], spec_rows[agent][line][f]);
  end;
  Finish(data, result);
  spec_rows[agent][line] := result.merged;
end;

function SpecStore(agent : Agent; line : Line; field : Field; value : Value) : boolean;
var
  mapped : boolean;
begin
  mapped := false;
  for s : Slot do
    if Owns(map[agent][s], line, field) then
      spec_last[agent][s] := value;
      mapped := true;
    end;
  end;
  return mapped;
end;

-- ============================================================================
-- Slice compare and merge
-- ============================================================================

procedure SliceLoad(source : Row; data : Row; var result : Outcome);
var
  own   : boolean;
  bound : Value;
  found : boolean;
begin
  result.own := false;
  found := false;
  for f : Field do
    own := false;
    bound := source[f];
    for s : Slot do
      if p1.own[s].hit then
        if p1.own[s].field = f then
          if data[f] < p1.own[s].last then
            own := true;
          end;
          bound := Larger(bound, p1.own[s].last);
        end;
      end;
    end;
    result.mask[f] := own | data[f] < source[f];
    if own then
      result.own := true;
    end;
    if result.mask[f] & !found then
      found := true;
      result.bound := bound;
    end;
    result.merged[f] := Larger(data[f], source[f]);
  end;
  Finish(data, result);
end;

-- ============================================================================
-- clk edge
-- ============================================================================

-- Each edge is taken in two steps. The first settles the load leaving P1 for
-- every data value, the second takes the other inputs. The first step keeps
-- the row that its write replaced, because a P0 read at the same edge returns
-- the old row.

ruleset code : DataCode do
  rule "clk edge, P1"
    !compared &
    ((p1.valid & p1.kind = LOAD) | code = 0)
  ==>
  var
    data   : Row;
    source : Row;
    slice  : Outcome;
    spec   : Outcome;
  begin
    written := false;
    undefine old_row;
    undefine forward_next;

    if p1.valid & p1.kind = LOAD then
      data := Decode(code);
      if p1.match then
        source := forward;
      else
        source := p1.source;
      end;
      SliceLoad(source, data, slice);
      SpecLoad(p1.agent, p1.line, data, spec);

      assert slice.hit = spec.hit "flag differs from the in-order result";
      if spec.hit then
        assert slice.mask = spec.mask "failing-field mask differs";
        assert slice.own = spec.own "flag kind differs";
        assert slice.value = spec.value "flagged value differs";
        assert slice.bound = spec.bound "flagged bound differs";
      end;

      -- macro write under the mask of fields that rose
      if p0_valid then
        old_row := macro[p1.agent][p1.line];
      end;
      for f : Field do
        if data[f] > source[f] then
          macro[p1.agent][p1.line][f] := data[f];
        end;
      end;
      written := true;
      assert macro[p1.agent][p1.line] = spec_rows[p1.agent][p1.line]
        "row written differs from the in-order row";

      if p0_valid then
        forward_next := slice.merged;
      end;
    end;

    undefine forward;
    compared := true;
  end;
end;

ruleset agent : Agent; line : Line; operation : Operation;
        change : MapCode; take : boolean; request : boolean do
  rule "clk edge, P0 and top"
    compared &
    (p0_valid | (agent = 0 & line = 0 & operation = 0)) &
    (top_ready | !take) &
    (top_phase = TOP_IDLE | !request)
  ==>
  var
    next_ready : boolean;
    next_p1    : Stage;
    next_last  : LastStore;
    next_map   : MapEntry;
    map_agent  : Agent;
    map_slot   : Slot;
    map_write  : boolean;
    entry      : MapEntry;
    field      : Field;
    value      : Value;
    mapped     : boolean;
    next_phase : TopPhase;
    rest       : MapCode;
  begin

    -- decode the configuration port
    map_write := change != 0;
    if map_write then
      rest := change - 1;
      next_map.valid := rest % (1 + LINES * FIELDS) != 0;
      if next_map.valid then
        next_map.field := (rest % (1 + LINES * FIELDS) - 1) % FIELDS;
        next_map.line := (rest % (1 + LINES * FIELDS) - 1) / FIELDS;
      else
        undefine next_map.field;
        undefine next_map.line;
      end;
      rest := rest / (1 + LINES * FIELDS);
      map_slot := rest % SLOTS;
      map_agent := rest / SLOTS;
    end;

    -- P0: row read, row match, map and last-store read, store write
    next_last := last_store;
    next_p1.valid := p0_valid;
    if p0_valid then
      next_p1.agent := agent;
      next_p1.line := line;
      if operation = 0 then
        next_p1.kind := LOAD;
        next_p1.match := p1.valid & p1.kind = LOAD & p1.agent = agent & p1.line = line;
        if next_p1.match then
          undefine next_p1.source;
        elsif written & p1.agent = agent & p1.line = line then
          next_p1.source := old_row;
        else
          next_p1.source := macro[agent][line];
        end;
        for s : Slot do
          if map_write & map_agent = agent & map_slot = s then
            entry := next_map;
          else
            entry := map[agent][s];
          end;
          next_p1.own[s].hit := entry.valid & entry.line = line;
          if next_p1.own[s].hit then
            next_p1.own[s].field := entry.field;
            if map_write & map_agent = agent & map_slot = s then
              next_p1.own[s].last := 0;
            else
              next_p1.own[s].last := last_store[agent][s];
            end;
          else
            undefine next_p1.own[s].field;
            undefine next_p1.own[s].last;
          end;
        end;
      else
        next_p1.kind := STORE;
        undefine next_p1.match;
        undefine next_p1.source;
        undefine next_p1.own;
        field := (operation - 1) / VALUES;
        value := (operation - 1) % VALUES;
        mapped := false;
        for s : Slot do
          if map_write & map_agent = agent & map_slot = s then
            entry := next_map;
          else
            entry := map[agent][s];
          end;
          if Owns(entry, line, field) then
            next_last[agent][s] := value;
            mapped := true;
          end;
        end;
      end;
    else
      undefine next_p1;
      next_p1.valid := false;
    end;

    -- map write, with a store in P0 taking the last-store entry
    if map_write then
      if !(p0_valid & operation != 0 & agent = map_agent &
           Owns(next_map, line, (operation - 1) / VALUES)) then
        next_last[map_agent][map_slot] := 0;
      end;
      map[map_agent][map_slot] := next_map;
      spec_last[map_agent][map_slot] := 0;
    end;

    -- reference store after the map write
    if p0_valid & operation != 0 then
      assert SpecStore(agent, line, field, value) = mapped
        "unmapped output differs";
    end;

    -- forward register, kept only for a matching load
    if next_p1.valid then
      if next_p1.kind = LOAD & next_p1.match then
        forward := forward_next;
      end;
    end;
    undefine forward_next;
    undefine old_row;

    -- clear and row sweep
    last_store := next_last;
    if cfg_clear then
      for a : Agent do
        for s : Slot do
          last_store[a][s] := 0;
        end;
      end;
      undefine forward;
      sweeping := true;
      sweep_row := 0;
      next_ready := false;
    elsif sweeping then
      assert !written "sweep and load write the macro at one edge";
      if sweep_row < ROWS then
        macro[sweep_row / LINES][sweep_row % LINES] := ZeroRow();
      end;
      if sweep_row = SWEEP_CYCLES - 1 then
        sweeping := false;
        undefine sweep_row;
        next_ready := true;
      else
        sweep_row := sweep_row + 1;
        next_ready := false;
      end;
    else
      next_ready := true;
    end;
    undefine written;

    -- port register into P0
    assert !port_valid | in_ready "observation sent while the slice is not ready";
    p1 := next_p1;
    p0_valid := port_valid;
    port_valid := take;

    -- top ready and clear sequence
    next_phase := top_phase;
    switch top_phase
    case TOP_IDLE:
      if request then
        next_phase := TOP_DRAIN;
        clear_pending := true;
      end;
    -- A clear requested during the sweep after reset is held until that
    -- sweep has ended. Otherwise the slice's ready, rising for one cycle at
    -- the end of that sweep, passes for the end of the clear's own sweep.
    case TOP_DRAIN:
      if top_drain = CLEAR_EDGE - 2 & slice_ready then
        next_phase := TOP_WAIT_LOW;
      end;
    case TOP_WAIT_LOW:
      if !slice_ready then
        next_phase := TOP_WAIT_HIGH;
      end;
    case TOP_WAIT_HIGH:
      if slice_ready then
        next_phase := TOP_IDLE;
      end;
    end;
    cfg_clear := top_phase = TOP_DRAIN & next_phase = TOP_WAIT_LOW;
    if next_phase != TOP_DRAIN then
      undefine top_drain;
    elsif top_phase != TOP_DRAIN then
      top_drain := 0;
    elsif top_drain < CLEAR_EDGE - 2 then
      top_drain := top_drain + 1;
    end;
    top_ready := slice_ready & next_phase = TOP_IDLE;
    top_phase := next_phase;
    slice_ready := in_ready;
    in_ready := next_ready;

    -- ready must return within a bounded number of edges
    if top_ready then
      undefine ready_wait;
    elsif isundefined(ready_wait) then
      ready_wait := 1;
    else
      assert ready_wait < READY_WAIT "ready did not return";
      ready_wait := ready_wait + 1;
    end;

    -- reference clear once every earlier observation has taken effect
    if clear_pending & !port_valid & !p0_valid & !p1.valid then
      for a : Agent do
        for l : Line do
          spec_rows[a][l] := ZeroRow();
        end;
        for s : Slot do
          spec_last[a][s] := 0;
        end;
      end;
      clear_pending := false;
    end;

    compared := false;
  end;
end;

-- ============================================================================
-- Start and properties
-- ============================================================================

startstate "check reset released"
begin
  top_ready := false;
  slice_ready := false;
  top_phase := TOP_IDLE;
  undefine top_drain;
  cfg_clear := false;
  port_valid := false;
  in_ready := false;
  p0_valid := false;
  undefine p1;
  p1.valid := false;
  undefine forward;
  undefine macro;
  for a : Agent do
    for s : Slot do
      last_store[a][s] := 0;
      spec_last[a][s] := 0;
      map[a][s].valid := false;
      undefine map[a][s].line;
      undefine map[a][s].field;
    end;
    for l : Line do
      spec_rows[a][l] := ZeroRow();
    end;
  end;
  sweeping := true;
  sweep_row := 0;
  compared := false;
  ready_wait := 0;
  undefine written;
  undefine old_row;
  undefine forward_next;
  clear_pending := false;
end;

invariant "last stores match the in-order state"
  !compared & top_phase = TOP_IDLE & !clear_pending -> last_store = spec_last;

invariant "rows match the in-order state when idle"
  !compared & top_phase = TOP_IDLE & !clear_pending & !sweeping &
  !port_valid & !p0_valid & !p1.valid -> macro = spec_rows;

