const
  FAULTS: 3;

  -- the image sends its pattern while its own receiver is not aligned, once drained
  OWN_LOSS_PATTERN: true;

type
  FaultCount: 0..FAULTS;

  Line: record
    pattern: boolean;
    state: boolean;
  end;

  Side: record
    aligned: boolean;
    kept: boolean;
    line: Line;
  end;

var
  image: Side;
  chip: Side;
  draining: boolean;
  faults: FaultCount;
  settled: boolean;

function imageSendsPattern(): boolean;
begin
  if !image.kept then return true; endif;
  return OWN_LOSS_PATTERN & !image.aligned & !draining;
end;

function chipSendsPattern(): boolean;
begin
  return !chip.kept;
end;

function running(): boolean;
begin
  return image.aligned & chip.aligned & image.kept & chip.kept
         & !image.line.pattern & !chip.line.pattern;
end;

procedure reset(var e: Side);
begin
  e.aligned := false;
  e.kept := false;
  e.line.pattern := true;
  e.line.state := false;
end;

startstate "power-up"
begin
  reset(image);
  reset(chip);
  draining := false;
  faults := 0;
  settled := false;
end;

-- transmitters: the line carries what the sender sends now and its own receiver state

rule "image sends"
  image.line.pattern != imageSendsPattern() | image.line.state != image.aligned
==>
begin
  image.line.pattern := imageSendsPattern();
  image.line.state := image.aligned;
end;

rule "chip sends"
  chip.line.pattern != chipSendsPattern() | chip.line.state != chip.aligned
==>
begin
  chip.line.pattern := chipSendsPattern();
  chip.line.state := chip.aligned;
end;

-- receivers: align only on the pattern, and learn the peer state only while aligned

rule "image receiver aligns"
  !image.aligned & chip.line.pattern
==>
begin
  image.aligned := true;
  image.kept := chip.line.state;
end;

rule "chip receiver aligns"
  !chip.aligned & image.line.pattern
==>
begin
  chip.aligned := true;
  chip.kept := image.line.state;
end;

rule "image learns peer state"
  image.aligned & image.kept != chip.line.state
==>
begin
  image.kept := chip.line.state;
end;

rule "chip learns peer state"
  chip.aligned & chip.kept != image.line.state
==>
begin
  chip.kept := image.line.state;
end;

rule "image results drained"
  draining
==>
begin
  draining := false;
end;

-- faults, each of which may strike at any moment

rule "image receiver loses alignment"
  faults < FAULTS & image.aligned
==>
begin
  image.aligned := false;
  draining := true;
  faults := faults + 1;
  settled := false;
end;

rule "chip receiver loses alignment"
  faults < FAULTS & chip.aligned
==>
begin
  chip.aligned := false;
  faults := faults + 1;
  settled := false;
end;

rule "image transmit reset"
  faults < FAULTS
==>
begin
  image.kept := false;
  image.line.pattern := true;
  image.line.state := image.aligned;
  faults := faults + 1;
  settled := false;
end;

rule "chip transmit reset"
  faults < FAULTS
==>
begin
  chip.kept := false;
  chip.line.pattern := true;
  chip.line.state := chip.aligned;
  faults := faults + 1;
  settled := false;
end;

-- a running side stays running; this keeps its state from counting as stuck

rule "running"
  running()
==>
begin
  settled := !settled;
end;

liveness "side runs again" running();

invariant "a running side sends no pattern"
  running() -> (!imageSendsPattern() & !chipSendsPattern());
