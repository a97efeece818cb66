-- Bin manager port schedule and spill path, cycle by cycle

const
  BinCount: 1;
  Capacity: 64;
  HighMark: 32;
  StopMark: Capacity - 5;
  SpillDepth: 5;

  -- spill_ready held high, no edge_last, at most two pairs a beat
  SteadyRate: false;

type
  BinId: 0 .. BinCount - 1;
  LaneBin: 0 .. BinCount;
  PairCount: 0 .. 4;
  Slot: 0 .. 7;
  Staged: 0 .. 15;
  Fill: 0 .. Capacity;
  Parity: 0 .. 1;
  Credits: 0 .. SpillDepth;

var
  -- ingress and bin select
  stop: boolean;
  closed: boolean;
  binCount: array [BinId] of PairCount;
  selectLast: boolean;
  slotStart: array [BinId] of Slot;
  selectFirst: array [BinId] of Slot;

  -- scatter bus and staging
  hitCount: array [BinId] of PairCount;
  hitFirst: array [BinId] of Slot;
  slotValid: array [BinId] of array [Slot] of boolean;
  writeWord: array [BinId] of Parity;

  -- bin buffers, with the parity of the word number at the head
  stored: array [BinId] of Fill;
  headParity: array [BinId] of Parity;

  -- bin manager
  staged: array [BinId] of Staged;
  fill: array [BinId] of Fill;
  overMark: array [BinId] of boolean;
  overStop: array [BinId] of boolean;
  roundRobinMask: array [BinId] of boolean;
  binWrite: array [BinId] of boolean;
  binRead: array [BinId] of boolean;
  spillCredits: Credits;
  spillCreditHeld: boolean;
  spilledParity: array [BinId] of Parity;
  spilledAny: array [BinId] of boolean;
  decideSpill: boolean;
  readSpill: boolean;
  readBin: BinId;
  readIndex: Parity;
  spillPush: boolean;
  pushBin: BinId;
  pushIndex: Parity;
  drained: boolean;
  flush: boolean;

  -- read data through the SRAM output and the centre register
  memoryValid: boolean;
  memoryBin: BinId;
  memoryWord: Parity;
  centreValid: boolean;
  centreBin: BinId;
  centreWord: Parity;

  -- spill port
  spillCount: Credits;
  spillHeld: boolean;
  spillCredit: boolean;
  spillIdle: boolean;


function LaneCount(b: BinId; l0: LaneBin; l1: LaneBin; l2: LaneBin; l3: LaneBin): PairCount;
var
  n: PairCount;
begin
  n := 0;
  if l0 = b then n := n + 1; end;
  if l1 = b then n := n + 1; end;
  if l2 = b then n := n + 1; end;
  if l3 = b then n := n + 1; end;
  return n;
end;

function Realigned(s: 0 .. 15; last: boolean): Slot;
begin
  if last & s % 4 != 0 then
    return (s / 4 + 1) % 2 * 4;
  end;
  return s % 8;
end;

-- Slot s of a staging group receives a pair of a load of count pairs from first.
function InLoad(s: Slot; first: Slot; count: PairCount): boolean;
begin
  return (s + 8 - first) % 8 < count;
end;


procedure Clock(l0: LaneBin; l1: LaneBin; l2: LaneBin; l3: LaneBin; last: boolean; spillReady: boolean);
var
  pop: boolean;
  count: array [BinId] of PairCount;
  requests: array [BinId] of boolean;
  upper: boolean;
  choice: array [BinId] of boolean;
  chosen: boolean;
  above: array [BinId] of boolean;
  complete: array [BinId] of boolean;
  grant: array [BinId] of boolean;
  taken: boolean;
  writeNext: array [BinId] of boolean;
  stagedNext: array [BinId] of Staged;
  fillNext: array [BinId] of 0 .. Capacity + 1;
  creditsNext: 0 .. SpillDepth + 1;
  load: boolean;
  portPop: boolean;
  countNext: 0 .. SpillDepth + 1;
  reads: 0 .. BinCount;
  memoryBinNext: BinId;
  memoryWordNext: Parity;
  readBinNext: BinId;
  readIndexNext: Parity;
  anyStop: boolean;
  stagingEmpty: boolean;
  noMark: boolean;
  portIdle: boolean;
  nextWord: Parity;
begin
  -- Ingress
  pop := !stop & !closed;
  for b: BinId do
    if pop then
      count[b] := LaneCount(b, l0, l1, l2, l3);
    else
      count[b] := 0;
    end;
  end;

  -- Round robin over bins above the high-water mark
  upper := false;
  for b: BinId do
    requests[b] := overMark[b] & (spillCreditHeld | spillCredit);
    if requests[b] & roundRobinMask[b] then
      upper := true;
    end;
  end;
  chosen := false;
  for b: BinId do
    above[b] := chosen;
    choice[b] := false;
    if requests[b] & (roundRobinMask[b] | !upper) & !chosen then
      choice[b] := true;
      chosen := true;
    end;
  end;

  -- Port decisions
  taken := false;
  for b: BinId do
    complete[b] := staged[b] >= 4 | (flush & staged[b] != 0);
    grant[b] := choice[b] & (!complete[b] | staged[b] + binCount[b] <= 8);
    if grant[b] then
      taken := true;
    end;
    writeNext[b] := complete[b] & !grant[b];

    if writeNext[b] & staged[b] >= 4 then
      stagedNext[b] := staged[b] + binCount[b] - 4;
    elsif writeNext[b] then
      stagedNext[b] := binCount[b];
    else
      stagedNext[b] := staged[b] + binCount[b];
    end;

    if writeNext[b] then
      fillNext[b] := fill[b] + 1;
    elsif grant[b] then
      fillNext[b] := fill[b] - 1;
    else
      fillNext[b] := fill[b];
    end;
    assert fillNext[b] <= Capacity "manager fill above the buffer size";
  end;

  -- Staging and bin buffers at the edge
  reads := 0;
  for b: BinId do
    assert !(binWrite[b] & binRead[b]) "write and read on one single-port SRAM";

    if binWrite[b] then
      for s: Slot do
        if s / 4 = writeWord[b] & s % 4 = 0 then
          assert slotValid[b][s] "SRAM write of a word without pairs";
        end;
        if s / 4 = writeWord[b] & !flush then
          assert slotValid[b][s] "SRAM write of an incomplete word before the flush";
        end;
      end;
      assert stored[b] < Capacity "SRAM write over a word not yet read";
      stored[b] := stored[b] + 1;
    end;

    if binRead[b] then
      assert stored[b] > 0 "SRAM read of a word not yet written";
      stored[b] := stored[b] - 1;
      memoryBinNext := b;
      memoryWordNext := headParity[b];
      headParity[b] := 1 - headParity[b];
      reads := reads + 1;
    end;

    nextWord := writeWord[b];
    if binWrite[b] then
      nextWord := 1 - writeWord[b];
    end;
    for s: Slot do
      if InLoad(s, hitFirst[b], hitCount[b]) then
        assert !slotValid[b][s] | (binWrite[b] & s / 4 = writeWord[b]) "staging slot overwritten before its word was written";
        slotValid[b][s] := true;
      elsif binWrite[b] & s / 4 = writeWord[b] then
        slotValid[b][s] := false;
      end;
    end;
    writeWord[b] := nextWord;
  end;
  assert reads <= 1 "two bins read into the read mux at once";

  -- Spill port
  load := spillReady | !spillHeld;
  portPop := load & spillCount > 0;
  countNext := spillCount;
  if spillPush then
    assert centreValid & centreBin = pushBin "spill push without its word";
    assert centreWord = pushIndex "spill index differs from the word's place in its bin";
    countNext := countNext + 1;
  end;
  if portPop then
    countNext := countNext - 1;
  end;
  assert countNext <= SpillDepth "spill port overflow";

  -- Manager registers
  anyStop := false;
  stagingEmpty := true;
  noMark := true;
  portIdle := countNext = 0 & !(load & spillCount > 0) & !(!load & spillHeld);
  for b: BinId do
    if overStop[b] then anyStop := true; end;
    if staged[b] != 0 then stagingEmpty := false; end;
    if overMark[b] then noMark := false; end;
  end;
  for b: BinId do
    if binWrite[b] | binRead[b] then noMark := false; end;
  end;
  drained := flush & stagingEmpty & noMark & spillCredits = SpillDepth & spillIdle;

  creditsNext := spillCredits;
  if spillCredit then
    creditsNext := creditsNext + 1;
  end;
  if taken then
    creditsNext := creditsNext - 1;
  end;
  assert creditsNext <= SpillDepth "more spill credits than port entries";

  -- The index of a read is the bin's spill count before that read.
  for b: BinId do
    if binRead[b] then
      readBinNext := b;
      readIndexNext := spilledParity[b];
    end;
    if decideSpill & binRead[b] then
      spilledParity[b] := 1 - spilledParity[b];
      spilledAny[b] := true;
    end;
  end;

  spillPush := readSpill;
  if readSpill then
    pushBin := readBin;
    pushIndex := readIndex;
  else
    undefine pushBin;
    undefine pushIndex;
  end;
  readSpill := decideSpill;
  decideSpill := taken;

  centreValid := memoryValid;
  if memoryValid then
    centreBin := memoryBin;
    centreWord := memoryWord;
  else
    undefine centreBin;
    undefine centreWord;
  end;

  memoryValid := reads = 1;
  if reads = 1 then
    readBin := readBinNext;
    readIndex := readIndexNext;
    memoryBin := memoryBinNext;
    memoryWord := memoryWordNext;
  else
    undefine readBin;
    undefine readIndex;
    undefine memoryBin;
    undefine memoryWord;
  end;

  for b: BinId do
    staged[b] := stagedNext[b];
    fill[b] := fillNext[b];
    overMark[b] := fillNext[b] > HighMark;
    overStop[b] := fillNext[b] > StopMark;
    binWrite[b] := writeNext[b];
    binRead[b] := grant[b];
    if taken then
      roundRobinMask[b] := above[b];
    end;
  end;
  stop := anyStop;
  spillCredits := creditsNext;
  spillCreditHeld := creditsNext != 0;

  -- Spill port registers
  spillCount := countNext;
  if load then
    spillHeld := portPop;
  end;
  spillCredit := portPop;
  spillIdle := portIdle;

  -- Tile control
  if selectLast then
    flush := true;
  end;

  -- Scatter bus and bin select registers
  for b: BinId do
    hitCount[b] := binCount[b];
    hitFirst[b] := selectFirst[b];
    selectFirst[b] := Realigned(slotStart[b] + binCount[b], selectLast);
    slotStart[b] := selectFirst[b];
    binCount[b] := count[b];
  end;
  selectLast := pop & last;
  if pop & last then
    closed := true;
  end;
end;


startstate "reset"
begin
  stop := false;
  closed := false;
  selectLast := false;
  for b: BinId do
    binCount[b] := 0;
    slotStart[b] := 0;
    selectFirst[b] := 0;
    hitCount[b] := 0;
    hitFirst[b] := 0;
    for s: Slot do
      slotValid[b][s] := false;
    end;
    writeWord[b] := 0;
    stored[b] := 0;
    headParity[b] := 0;
    staged[b] := 0;
    fill[b] := 0;
    overMark[b] := false;
    overStop[b] := false;
    roundRobinMask[b] := false;
    binWrite[b] := false;
    binRead[b] := false;
    spilledParity[b] := 0;
    spilledAny[b] := false;
  end;
  spillCredits := SpillDepth;
  spillCreditHeld := true;
  decideSpill := false;
  readSpill := false;
  undefine readBin;
  undefine readIndex;
  spillPush := false;
  undefine pushBin;
  undefine pushIndex;
  drained := false;
  flush := false;
  memoryValid := false;
  undefine memoryBin;
  undefine memoryWord;
  centreValid := false;
  undefine centreBin;
  undefine centreWord;
  spillCount := 0;
  spillHeld := false;
  spillCredit := false;
  spillIdle := true;
end;


-- Lanes are taken in increasing bin order, because the manager sees only the
-- pair count of each bin; BinCount stands for a lane without a pair.
ruleset l0: LaneBin; l1: LaneBin; l2: LaneBin; l3: LaneBin; last: boolean; spillReady: boolean do
  rule "clock"
    !drained & l0 <= l1 & l1 <= l2 & l2 <= l3
    & (!SteadyRate | (spillReady & !last & l2 = BinCount))
    & (!(stop | closed) | (l0 = BinCount & !last))
  ==>
  begin
    Clock(l0, l1, l2, l3, last, spillReady);
  end;
end;

-- The gather reads every resident word and the pass ends.
rule "flush drained, gather, next pass"
  drained
==>
begin
  for b: BinId do
    if spilledAny[b] then
      assert fill[b] = HighMark "a bin that spilled keeps other than the high-water mark";
    end;
    assert stored[b] = fill[b] "manager fill differs from the words in the buffer";
    fill[b] := 0;
    stored[b] := 0;
    headParity[b] := 0;
    spilledParity[b] := 0;
    spilledAny[b] := false;
  end;
  drained := false;
  flush := false;
  closed := false;
end;


invariant "staging holds at most two words"
  forall b: BinId do staged[b] <= 8 end;

invariant "stop at a steady two pairs a cycle"
  SteadyRate -> !stop;

liveness "the ingress can take beats again"
  !stop;
