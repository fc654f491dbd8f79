-- Write-back and bypass pipeline

const
  WRITE_PORTS: 2;
  REGISTERS: 2;
  DATA_VALUES: 2;

  -- data value of a register never written since reset
  NONE: 0;

  -- 0 design as specified, 1 no bypass (relies on a write-through macro),
  -- 2 lower port wins the bypass compare, 3 lower port wins the LVT
  FAULT: 0;

type
  Port: 0..WRITE_PORTS-1;
  Reg: 0..REGISTERS-1;
  Data: 0..DATA_VALUES;

  -- 0 is no write-back, c > 0 writes value ((c-1) % DATA_VALUES) + 1 to
  -- register (c-1) / DATA_VALUES
  WriteChoice: 0..REGISTERS*DATA_VALUES;
  ReadChoice: 0..REGISTERS;

  WriteBack: record
    valid: boolean;
    tag: Reg;
    data: Data;
  end;

  ReadStage: record
    valid: boolean;
    addr: Reg;
    expect: Data;
  end;

  SelectStage: record
    valid: boolean;
    bank: array [Port] of boolean;
    hit: array [Port] of boolean;
    word: array [Port] of Data;
    expect: Data;
  end;

var
  w1: array [Port] of WriteBack;
  w2: array [Port] of WriteBack;
  w3: array [Port] of Data;
  macro: array [Port] of array [Reg] of Data;
  lvt: array [Reg] of Port;
  ra: ReadStage;
  sel: SelectStage;
  latest: array [Reg] of Data;

startstate "reset"
begin
  for p: Port do
    undefine w1[p];
    w1[p].valid := false;
    undefine w2[p];
    w2[p].valid := false;
    undefine w3[p];
    for r: Reg do
      macro[p][r] := NONE;
    end;
  end;
  for r: Reg do
    lvt[r] := 0;
    latest[r] := NONE;
  end;
  undefine ra;
  ra.valid := false;
  undefine sel;
  sel.valid := false;
end;

ruleset c0: WriteChoice; c1: WriteChoice; rc: ReadChoice do
rule "clock"
var
  wb: array [Port] of WriteBack;
  choice: array [Port] of WriteChoice;
  value: Data;
begin
  -- decode the inputs of this cycle
  choice[0] := c0;
  choice[1] := c1;
  for p: Port do
    undefine wb[p];
    wb[p].valid := choice[p] != 0;
    if wb[p].valid then
      wb[p].tag := (choice[p] - 1) / DATA_VALUES;
      wb[p].data := ((choice[p] - 1) % DATA_VALUES) + 1;
    end;
  end;

  -- load RD and check it against the reference
  if sel.valid then
    value := NONE;
    for p: Port do
      if sel.bank[p] then
        value := sel.word[p];
      end;
    end;
    if FAULT != 1 then
      for p: Port do
        if sel.hit[p] then
          value := w3[p];
        end;
      end;
    end;
    if sel.expect != NONE then
      assert value = sel.expect "read does not return the latest write-back seen";
    end;
  end;

  -- read the LVT and the macros, compare with the W2 tags
  if ra.valid then
    sel.valid := true;
    for p: Port do
      sel.bank[p] := lvt[ra.addr] = p;
      sel.word[p] := macro[p][ra.addr];
      sel.hit[p] := w2[p].valid & w2[p].tag = ra.addr;
    end;
    if FAULT = 2 then
      sel.hit[1] := sel.hit[1] & !sel.hit[0];
    else
      sel.hit[0] := sel.hit[0] & !sel.hit[1];
    end;
    sel.expect := ra.expect;
  else
    undefine sel;
    sel.valid := false;
  end;

  -- W3 data that the read in RA does not take is left undefined.
  for p: Port do
    if sel.valid & sel.hit[p] then
      w3[p] := w2[p].data;
    else
      undefine w3[p];
    end;
  end;

  -- write the macros and the LVT, the higher port last
  for p: Port do
    if w2[p].valid then
      macro[p][w2[p].tag] := w2[p].data;
      lvt[w2[p].tag] := p;
    end;
  end;
  if FAULT = 3 & w2[0].valid & w2[1].valid & w2[0].tag = w2[1].tag then
    lvt[w2[0].tag] := 0;
  end;

  -- A word that the LVT does not name is forgotten, so that selecting it
  -- fails the check instead of passing by chance.
  for r: Reg do
    for p: Port do
      if lvt[r] != p then
        macro[p][r] := NONE;
      end;
    end;
  end;

  -- advance the write-back pipeline
  w2 := w1;
  w1 := wb;

  -- register the read address with the value the read must return
  if rc != 0 then
    ra.valid := true;
    ra.addr := rc - 1;
    ra.expect := latest[rc - 1];
  else
    undefine ra;
    ra.valid := false;
  end;

  -- update the reference, the higher port last
  for p: Port do
    if wb[p].valid then
      latest[wb[p].tag] := wb[p].data;
    end;
  end;
end;
end;
