-- Spill, refill and reset between the tile and the memory router

const
  BinCount: 2;
  WordCount: 3;
  PassCount: 4;
  WriteDepth: 3;
  RequestDepth: 2;
  ReturnDepth: 3;

  -- rst_n also resets the router's channel for the tile
  ChannelReset: true;

  -- the tile waits for its last spill beat to be accepted before it gathers
  GatherAfterSpill: true;

type
  BinId: 0 .. BinCount - 1;
  WordIndex: 0 .. WordCount - 1;
  WordTotal: 0 .. WordCount;
  PassId: 0 .. PassCount;
  Phase: enum { Scatter, Gather, Finished };

  -- data names the pass whose spill beat wrote the word, 0 for power-up contents
  Word: record
    bin: BinId;
    index: WordIndex;
    data: PassId;
  end;

  Write: record
    word: Word;
    requestsBefore: 0 .. RequestDepth;
  end;

  Request: record
    bin: BinId;
    count: WordTotal;
    olderWrites: 0 .. WriteDepth;
  end;

var
  -- tile
  phase: Phase;
  pass: PassId;
  issued: array [BinId] of WordTotal;
  spillValid: boolean;
  spillBeat: Word;
  requestValid: boolean;
  requestBeat: Request;
  requested: 0 .. BinCount;
  expectBin: 0 .. BinCount;
  expectIndex: WordTotal;

  -- router
  writeQueue: array [0 .. WriteDepth - 1] of Write;
  writeCount: 0 .. WriteDepth;
  memory: array [BinId] of array [WordIndex] of PassId;
  requestQueue: array [0 .. RequestDepth - 1] of Request;
  requestCount: 0 .. RequestDepth;
  answerIndex: WordIndex;
  returnQueue: array [0 .. ReturnDepth - 1] of Word;
  returnCount: 0 .. ReturnDepth;


-- Tile steps

procedure SkipEmptyRequests();
begin
  while requested < BinCount & issued[requested] = 0 do
    requested := requested + 1;
  end;
end;

procedure SkipFinishedBins();
begin
  while expectBin < BinCount & (issued[expectBin] = 0 | expectIndex = issued[expectBin]) do
    expectBin := expectBin + 1;
    expectIndex := 0;
  end;
  if expectBin = BinCount then
    undefine expectIndex;
  end;
end;

procedure StartPass(next: PassId);
begin
  pass := next;
  phase := Scatter;
  for b: BinId do
    issued[b] := 0;
  end;
  spillValid := false;
  undefine spillBeat;
  requestValid := false;
  undefine requestBeat;
  undefine requested;
  undefine expectBin;
  undefine expectIndex;
end;


-- Router steps

function WaitsForOlderWrite(slot: 0 .. WriteDepth - 1): boolean;
begin
  for i: 0 .. WriteDepth - 1 do
    if i < slot & writeQueue[i].word.bin = writeQueue[slot].word.bin & writeQueue[i].word.index = writeQueue[slot].word.index then
      return true;
    end;
  end;
  return false;
end;

procedure RemoveWrite(slot: 0 .. WriteDepth - 1);
begin
  for r: 0 .. RequestDepth - 1 do
    if r >= writeQueue[slot].requestsBefore & r < requestCount then
      requestQueue[r].olderWrites := requestQueue[r].olderWrites - 1;
    end;
  end;
  for i: 0 .. WriteDepth - 2 do
    if i >= slot then
      writeQueue[i] := writeQueue[i + 1];
    end;
  end;
  undefine writeQueue[WriteDepth - 1];
  writeCount := writeCount - 1;
end;

procedure PopRequest();
begin
  for i: 0 .. RequestDepth - 2 do
    requestQueue[i] := requestQueue[i + 1];
  end;
  undefine requestQueue[RequestDepth - 1];
  requestCount := requestCount - 1;
  undefine answerIndex;
  for w: 0 .. WriteDepth - 1 do
    if w < writeCount & writeQueue[w].requestsBefore > 0 then
      writeQueue[w].requestsBefore := writeQueue[w].requestsBefore - 1;
    end;
  end;
end;

procedure PopReturn();
begin
  for i: 0 .. ReturnDepth - 2 do
    returnQueue[i] := returnQueue[i + 1];
  end;
  undefine returnQueue[ReturnDepth - 1];
  returnCount := returnCount - 1;
end;

procedure ResetChannel();
begin
  undefine requestQueue;
  requestCount := 0;
  undefine answerIndex;
  undefine returnQueue;
  returnCount := 0;
end;


startstate "power-up"
begin
  StartPass(1);
  undefine writeQueue;
  writeCount := 0;
  for b: BinId do
    for i: WordIndex do
      memory[b][i] := 0;
    end;
  end;
  ResetChannel();
end;


-- Scatter

ruleset b: BinId do
  rule "tile offers a spill beat"
    phase = Scatter & !spillValid & issued[b] < WordCount
  ==>
  begin
    spillValid := true;
    spillBeat.bin := b;
    spillBeat.index := issued[b];
    spillBeat.data := pass;
    issued[b] := issued[b] + 1;
  end;
end;

rule "router accepts the spill beat"
  spillValid & writeCount < WriteDepth
==>
begin
  writeQueue[writeCount].word := spillBeat;
  writeQueue[writeCount].requestsBefore := requestCount;
  writeCount := writeCount + 1;
  spillValid := false;
  undefine spillBeat;
end;

-- Writes to different words may reach memory in any order.
ruleset slot: 0 .. WriteDepth - 1 do
  rule "router writes a queued word"
    slot < writeCount & !WaitsForOlderWrite(slot)
  ==>
  begin
    memory[writeQueue[slot].word.bin][writeQueue[slot].word.index] := writeQueue[slot].word.data;
    RemoveWrite(slot);
  end;
end;

rule "last edge beat, gather starts"
  phase = Scatter & (!spillValid | !GatherAfterSpill)
==>
begin
  phase := Gather;
  requested := 0;
  SkipEmptyRequests();
  expectBin := 0;
  expectIndex := 0;
  SkipFinishedBins();
end;


-- Refill requests and answers

-- A bin's words are owed from the cycle its request is offered.
rule "tile offers a refill request"
  phase = Gather & !requestValid & requested < BinCount
==>
begin
  requestValid := true;
  requestBeat.bin := requested;
  requestBeat.count := issued[requested];
  undefine requestBeat.olderWrites;
  requested := requested + 1;
  SkipEmptyRequests();
end;

rule "router accepts the refill request"
  requestValid & requestCount < RequestDepth
==>
begin
  requestQueue[requestCount] := requestBeat;
  requestQueue[requestCount].olderWrites := writeCount;
  if requestCount = 0 then
    answerIndex := 0;
  end;
  requestCount := requestCount + 1;
  requestValid := false;
  undefine requestBeat;
end;

-- The router reads its memory only after every write accepted before the
-- request has reached it, which is how it keeps the contract's order.
rule "router returns a refill beat"
  requestCount > 0 & requestQueue[0].olderWrites = 0 & returnCount < ReturnDepth
==>
var
  bin: BinId;
begin
  bin := requestQueue[0].bin;
  returnQueue[returnCount].bin := bin;
  returnQueue[returnCount].index := answerIndex;
  returnQueue[returnCount].data := memory[bin][answerIndex];
  returnCount := returnCount + 1;
  if answerIndex + 1 = requestQueue[0].count then
    PopRequest();
    if requestCount > 0 then
      answerIndex := 0;
    end;
  else
    answerIndex := answerIndex + 1;
  end;
end;

rule "tile takes a refill beat"
  returnCount > 0
==>
var
  beat: Word;
  owed: boolean;
begin
  beat := returnQueue[0];
  PopReturn();
  owed := phase = Gather & expectBin < requested;

  if owed & beat.bin = expectBin & beat.index = expectIndex then
    assert beat.data = pass "refill word is not the spill of this pass";
    expectIndex := expectIndex + 1;
    SkipFinishedBins();
  else
    -- Without the channel reset, stale answers are expected and dropped by the tag check.
    assert !ChannelReset "refill beat that the tile does not expect";
  end;
end;

rule "ranks sent, next pass"
  phase = Gather & expectBin = BinCount & requested = BinCount & !requestValid
==>
begin
  if pass = PassCount then
    StartPass(pass);
    phase := Finished;
    undefine issued;
  else
    StartPass(pass + 1);
  end;
end;


-- Reset

-- The last pass runs without reset, so a pass that cannot end shows as a
-- deadlock there instead of being rescued by a reset.
ruleset keepWrites: boolean do
  rule "tile reset"
    phase != Finished & pass < PassCount & (keepWrites | ChannelReset)
  ==>
  begin
    StartPass(pass + 1);
    if ChannelReset then
      ResetChannel();
      if !keepWrites then
        undefine writeQueue;
        writeCount := 0;
      end;
    end;
  end;
end;

rule "all passes done"
  phase = Finished & writeCount = 0 & requestCount = 0 & returnCount = 0
==>
begin
end;


invariant "request counts match the spills of this pass"
  requestValid -> requestBeat.count = issued[requestBeat.bin];

invariant "the tile expects only words it spilled"
  phase = Gather & expectBin < BinCount -> expectIndex < issued[expectBin];
