// Register map of the units, as their chapters give it. A read compares the
// bits in unit_read_mask; fields that the units change themselves are
// taken out of the mask once a test sets the unit running.

// searcher
localparam int SEARCH_CONTROL = 8'h10;
localparam int SEARCH_WINDOW = 8'h11;
localparam int SEARCH_DWELL1 = 8'h12;
localparam int SEARCH_DWELL2 = 8'h13;
localparam int SEARCH_THRESHOLD = 8'h14;
localparam int SEARCH_FREQ0 = 8'h15;
localparam int SEARCH_FREQ1 = 8'h16;
localparam int SEARCH_STATUS = 8'h17;

// fingers, at 0x20 + 16 f
localparam int FINGER_BASE = 8'h20;
localparam int F_CONTROL = 0;
localparam int F_ASSIGN = 1;
localparam int F_LOOP = 2;
localparam int F_LOCK_THRESHOLD = 3;
localparam int F_FREQ = 4;
localparam int F_STATUS = 5;
localparam int F_OFFSET = 6;
localparam int F_ENERGY = 7;

// combiner
localparam int COMB_CONTROL = 8'h60;
localparam int COMB_SCALE = 8'h61;
localparam int COMB_LC_MASK_LO = 8'h62;
localparam int COMB_LC_MASK_HI = 8'h63;
localparam int COMB_LC_STATE_LO = 8'h64;
localparam int COMB_LC_STATE_HI = 8'h65;
localparam int COMB_LC_LOAD = 8'h66;
localparam int COMB_TRACKING = 8'h67;
localparam int COMB_TRACKING_COUNT = 8'h68;
localparam int COMB_PC_STATUS = 8'h69;
localparam int COMB_STATUS = 8'h6A;

// decoder
localparam int DEC_CTRL = 8'h70;
localparam int DEC_CMD = 8'h71;
localparam int DEC_STATUS = 8'h72;
localparam int DEC_OVERRUN = 8'h73;
localparam int DEC_PACKETS = 8'h74;
localparam int DEC_FRAME_TAG = 8'h75;
localparam int DEC_STREAM = 8'h76;

function automatic int finger_reg(input int finger, input int offset);
  return FINGER_BASE + 16 * finger + offset;
endfunction

function automatic void unit_register(input int address, input bit [30:0] reset_value, input bit [30:0] write_mask,
                                      input bit [30:0] read_mask);
  unit_reset[address] = reset_value;
  unit_write_mask[address] = write_mask;
  unit_read_mask[address] = read_mask;
endfunction

// A field that the unit itself changes is no longer compared.
function automatic void unit_live(input int address, input bit [30:0] bits = '1);
  unit_read_mask[address] &= ~bits;
endfunction

function automatic void define_unit_registers();
  // Words that no unit owns read as zero and ignore writes.
  for (int a = 0; a < REG_WORDS; a++)
    unit_register(a, '0, '0, '1);

  unit_register(SEARCH_CONTROL, 0, 31'h3, '1);
  unit_register(SEARCH_WINDOW, 0, 31'h7FFF, '1);
  unit_register(SEARCH_DWELL1, 64, 31'h1FF, '1);
  unit_register(SEARCH_DWELL2, 256, 31'h1FF, '1);
  unit_register(SEARCH_THRESHOLD, 1024, 31'hFFFF, '1);
  unit_register(SEARCH_FREQ0, 0, 31'hFFFF, '1);
  unit_register(SEARCH_FREQ1, 0, 31'hFFFF, '1);
  unit_register(SEARCH_STATUS, 0, 0, '1);

  for (int f = 0; f < 4; f++) begin
    unit_register(finger_reg(f, F_CONTROL), 0, 31'h1FF, '1);
    unit_register(finger_reg(f, F_ASSIGN), 0, 31'hFFFFF, '1);
    unit_register(finger_reg(f, F_LOOP), 31'hB255, 31'h1FFFF, '1);
    unit_register(finger_reg(f, F_LOCK_THRESHOLD), 64, 31'h7FF, '1);
    unit_register(finger_reg(f, F_FREQ), 0, 31'hFFFF, '1);
    unit_register(finger_reg(f, F_STATUS), 0, 0, '1);
    unit_register(finger_reg(f, F_OFFSET), 0, 0, '1);
    unit_register(finger_reg(f, F_ENERGY), 0, 0, '1);
  end

  unit_register(COMB_CONTROL, 31'h78, 31'hFF, '1);
  unit_register(COMB_SCALE, 31'h808, 31'hF1F, '1);
  unit_register(COMB_LC_MASK_LO, 0, 31'h7FFFFFFF, '1);
  unit_register(COMB_LC_MASK_HI, 0, 31'h7FF, '1);
  unit_register(COMB_LC_STATE_LO, 0, 31'h7FFFFFFF, '1);
  unit_register(COMB_LC_STATE_HI, 0, 31'h7FF, '1);
  unit_register(COMB_LC_LOAD, 0, 31'h1, '1);
  unit_register(COMB_TRACKING, 31'h08040, 31'hFFFFFF, '1);
  unit_register(COMB_TRACKING_COUNT, 0, 0, '1);
  unit_register(COMB_PC_STATUS, 0, 0, '1);
  unit_register(COMB_STATUS, 0, 0, '1);

  unit_register(DEC_CTRL, 0, 31'h1, '1);
  unit_register(DEC_CMD, 0, 31'hFF3F, '1);
  unit_register(DEC_STATUS, 0, 0, '1);
  unit_register(DEC_OVERRUN, 0, 0, '1);
  unit_register(DEC_PACKETS, 0, 0, '1);
  unit_register(DEC_FRAME_TAG, 0, 31'hFF, '1);
  unit_register(DEC_STREAM, 0, 0, '1);
endfunction

// The local times count every popped sample from reset, and system time
// starts at 0 with the first sample, which moves each finger's local time
// to 1: until an assignment or a preset, every OFFSET reads 786,431.
function automatic void samples_flowing();
  for (int f = 0; f < 4; f++)
    unit_value[finger_reg(f, F_OFFSET)] = 31'(TIME_MODULUS - 1);
endfunction

// After a core reset the first sample comes at a time that the bench
// knows only roughly, so the offsets are not compared.
function automatic void samples_restart();
  for (int f = 0; f < 4; f++)
    unit_live(finger_reg(f, F_OFFSET));
endfunction

// Writes that start work in a unit or change what a read returns.
function automatic void unit_written(input int address, input bit [30:0] value);
  // a finger that is enabled changes its own status, offset, energy and
  // frequency
  for (int f = 0; f < 4; f++) begin
    if (address == finger_reg(f, F_CONTROL) && value[0]) begin
      unit_live(finger_reg(f, F_FREQ));
      unit_live(finger_reg(f, F_STATUS));
      unit_live(finger_reg(f, F_OFFSET));
      unit_live(finger_reg(f, F_ENERGY));
    end
    // the slew control runs while the finger is disabled too
    if (address == finger_reg(f, F_ASSIGN)) begin
      unit_live(finger_reg(f, F_STATUS));
      unit_live(finger_reg(f, F_OFFSET));
    end
  end
  case (address)
    REG_SYSTIME: begin
      for (int f = 0; f < 4; f++)
        unit_live(finger_reg(f, F_OFFSET));
    end
    SEARCH_CONTROL: begin
      if (value[0]) begin
        unit_live(SEARCH_STATUS);
        globals_live_busy = 1;
      end
    end
    COMB_CONTROL: begin
      unit_live(COMB_STATUS);
      unit_live(COMB_PC_STATUS);
      unit_live(COMB_TRACKING_COUNT);
    end
    COMB_LC_LOAD: unit_live(COMB_LC_LOAD);
    DEC_CTRL: begin
      unit_live(DEC_FRAME_TAG);
      decoder_live_busy = 1;
    end
    DEC_CMD: begin
      if (value[3:0] != 0) begin
        decoder_live_busy = 1;
        unit_live(DEC_STATUS);
        unit_live(DEC_PACKETS);
        unit_live(DEC_OVERRUN);
      end
    end
    default: ;
  endcase
endfunction
