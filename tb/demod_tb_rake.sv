// Rays, fingers and the combiner as seen from the ports: finger registers,
// power-control decisions on pc_strobe and soft symbols in the DI window.

localparam real FREQ_UNIT_HZ = 9.375;

// System time against rx edges, exact in traffic: a read taken 30 ns or
// more after a clk_rx edge sees the sample that this edge wrote into the
// FIFO (taken at the pins one edge before) and not the next.
task automatic exact_time_offset(output int offset);
  got_packet g;
  int id;
  int values[$];
  offset = 0;
  for (int k = 0; k < 16 && values.size() < 3; k++) begin
    @(posedge clk_rx);
    #(30.0 + 5.0 * (k % 8));
    id = reg_read(REG_SYSTIME, 1, 1100 + k);
    wait_reply(id, g);
    if (g == null)
      return;
    if (mark_phase[1100 + k] >= 30.0 && mark_phase[1100 + k] <= 97.0)
      values.push_back(time_signed(int'(g.words[0][19:0]) - int'(mark_rx_edges[1100 + k] % TIME_MODULUS)));
  end
  if (values.size() < 3 || values[0] != values[1] || values[1] != values[2]) begin
    fail($sformatf("system time against rx edges is not steady: %p", values));
    return;
  end
  offset = values[0];
endtask

// Four rays of one satellite's signal: delays in 1/8 chips, carrier
// offsets in Hz, and a common delay drift in 1/8 chips per sample.
function automatic void four_rays(input int count, input real drift, input real noise);
  real delay[4];
  real gain[4];
  real freq[4];
  delay = '{70.0, 310.0, 640.0, 1020.0};
  gain = '{1.0, 0.7, 0.55, 0.45};
  freq = '{300.0, -500.0, 800.0, -200.0};
  channel_start = rx_edges;
  ray_count = 0;
  for (int r = 0; r < count; r++)
    add_ray(gain[r], delay[r], freq[r], drift);
  noise_sigma = noise;
  for (int k = 0; k < 1536; k++)
    tx_code[k] = $urandom_range(1);
  for (int g = 0; g < 64; g++)
    tx_pc_bit[g] = $urandom_range(1);
  tx_pc_enable = 1;
endfunction

function automatic real ray_delay_now(input int r);
  return ray_delay[r] + ray_drift[r] * real'(rx_edges - channel_start);
endfunction

// Fingers on the first count rays, with the carrier offset preset and the
// loop settings that the rake chapter gives as defaults.
function automatic void assign_fingers(input int count, input bit dll, input bit fll);
  int freq;
  for (int f = 0; f < count; f++) begin
    freq = int'(ray_freq[f] / FREQ_UNIT_HZ);
    reg_write(finger_reg(f, F_LOOP), 31'hB255);
    reg_write(finger_reg(f, F_LOCK_THRESHOLD), 31'd64);
    reg_write(finger_reg(f, F_FREQ), 31'(freq & 'hFFFF));
    reg_write(finger_reg(f, F_ASSIGN), 31'(int'(ray_delay_now(f) + 0.5)));
    reg_write(finger_reg(f, F_CONTROL), 31'(1 | (dll << 1) | (fll << 2) | (traffic_walsh << 3)));
  end
endfunction

typedef struct {
  bit locked[4];
  bit slewing[4];
  int offset[4];
  int freq[4];
  int energy[4];
} finger_view_t;

task automatic read_fingers(output finger_view_t view);
  got_packet g;
  int id;
  id = reg_read(FINGER_BASE, 64);
  wait_reply(id, g);
  for (int f = 0; f < 4; f++) begin
    if (g == null)
      break;
    view.locked[f] = g.words[16 * f + F_STATUS][0];
    view.slewing[f] = g.words[16 * f + F_STATUS][1];
    view.offset[f] = int'(g.words[16 * f + F_OFFSET][19:0]);
    view.freq[f] = int'($signed(g.words[16 * f + F_FREQ][15:0]));
    view.energy[f] = int'(g.words[16 * f + F_ENERGY][10:0]);
  end
endtask

function automatic int max_offset(input finger_view_t view, input int count);
  int latest;
  latest = 0;
  for (int f = 0; f < count; f++)
    if (view.offset[f] > latest)
      latest = view.offset[f];
  return latest;
endfunction

// Polls the fingers once a symbol until the first count are locked.
task automatic wait_locked(input int count, input int symbols, output finger_view_t view);
  bit all;
  for (int s = 0; s < symbols; s++) begin
    wait_ns(512.0 * period_rx);
    read_fingers(view);
    all = 1;
    for (int f = 0; f < count; f++)
      all &= view.locked[f] && !view.slewing[f];
    if (all) begin
      note($sformatf("fingers locked after %0d symbols: offsets %0d %0d %0d %0d, energies %0d %0d %0d %0d", s + 1,
                     view.offset[0], view.offset[1], view.offset[2], view.offset[3], view.energy[0], view.energy[1],
                     view.energy[2], view.energy[3]));
      return;
    end
  end
  fail($sformatf("fingers not locked after %0d symbols: lock %b%b%b%b, energies %0d %0d %0d %0d", symbols,
                 view.locked[3], view.locked[2], view.locked[1], view.locked[0], view.energy[0], view.energy[1],
                 view.energy[2], view.energy[3]));
endtask

// Every finger sits on its ray: the offsets differ as the ray delays do,
// and each frequency is near the ray's carrier offset.
function automatic void check_fingers_on_rays(input finger_view_t view, input int count, input string what);
  real skew;
  for (int f = 0; f < count; f++) begin
    skew = real'(view.offset[f] - view.offset[0]) - (ray_delay_now(f) - ray_delay_now(0));
    if (skew > 3.5 || skew < -3.5)
      fail($sformatf("%s: finger %0d offset %0d is %0.1f from its ray against finger 0", what, f, view.offset[f],
                     skew));
    if (view.freq[f] * FREQ_UNIT_HZ - ray_freq[f] > 150.0 || view.freq[f] * FREQ_UNIT_HZ - ray_freq[f] < -150.0)
      fail($sformatf("%s: finger %0d frequency %0d (%0.0f Hz) for a ray at %0.0f Hz", what, f, view.freq[f],
                     view.freq[f] * FREQ_UNIT_HZ, ray_freq[f]));
  end
endfunction

// Power-control decisions from first on: one per group, each equal to the
// bit sent. The group comes from system time, which the caller knows to
// within a few samples as rx edge + offset.
function automatic int check_pc_decisions(input int first, input int offset, input string what,
                                          input int expect_first_group = -1);
  int group;
  int position;
  int previous;
  int count;
  previous = expect_first_group - 1;
  count = 0;
  for (int k = first; k < pc_log.size(); k++) begin
    position = time_signed(int'((pc_log[k].rx_edges + offset) % TIME_MODULUS));
    if (position < 0)
      position += TIME_MODULUS;
    group = position / SAMPLES_PER_PCG;
    position = position % SAMPLES_PER_PCG;
    if (position < (tx_pc_first[group % 64] + 2) * SAMPLES_PER_SYMBOL - 8 ||
        position > (tx_pc_first[group % 64] + 2) * SAMPLES_PER_SYMBOL + 2100)
      fail($sformatf("%s: power-control decision %0d samples into group %0d, not after its two symbols", what,
                     position, group));
    if (pc_log[k].decision != tx_pc_bit[group % 64])
      fail($sformatf("%s: power-control decision %b for group %0d, the bit sent was %b", what, pc_log[k].decision,
                     group, tx_pc_bit[group % 64]));
    if (previous >= -1 && group != (previous + 1) % 64 && !(previous == -1 && expect_first_group < 0))
      fail($sformatf("%s: power-control decision for group %0d follows group %0d", what, group, previous));
    previous = group;
    count++;
  end
  return count;
endfunction

// Latency of a decision at the port: core edges from the clk_rx edge that
// wrote the deciding sample to the edge that raised pc_strobe. That is the
// FIFO crossing (pointer synchroniser, qualifying register and read, 3 to
// 5 edges) and the 8 edges from the FIFO read.
function automatic int pc_latency(input int k, input int offset, input int latest_offset);
  int group;
  longint decide_time;
  longint sample;
  group = time_signed(int'((pc_log[k].rx_edges + offset) % TIME_MODULUS));
  if (group < 0)
    group += TIME_MODULUS;
  group = group / SAMPLES_PER_PCG;
  decide_time = longint'(SAMPLES_PER_PCG) * group + 2 * SAMPLES_PER_SYMBOL - 4 + latest_offset;
  sample = decide_time - offset;
  while (sample > pc_log[k].rx_edges)
    sample -= TIME_MODULUS;
  if (pc_log[k].rx_edges - sample > 60000)
    return -1;
  return int'(pc_log[k].core_edges - hist_core_edges[sample % 65536]);
endfunction

// Soft symbols written by the combiner into a bank: indices from settled
// to written carry the traffic bit's sign, or 0 for the power-control
// symbols; the rest keep the fill. The index being written may go either
// way, and indices before settled were written before the fingers locked.
task automatic check_frame_symbols(input bit bank, input int first_symbol, input int written, input bit [7:0] fill,
                                   input int settled, input string what);
  got_packet g;
  int id;
  int position;
  int value;
  int bad;
  int symbol;
  for (int k = 0; k < 192; k++)
    di_known[256 * bank + k] = 0;
  id = mem_read(OP_DI_READ, 256 * bank, 192);
  wait_reply(id, g);
  if (g == null)
    return;
  bad = 0;
  for (int i = 0; i < 384; i++) begin
    position = position_of(i);
    value = int'($signed(g.words[position / 2][8 * (position % 2) +: 8]));
    symbol = first_symbol + i;
    if ((i >= written - 1 && i <= written + 1) || i < settled)
      continue;
    if (i > written) begin
      if (value != int'($signed(fill)) && bad < 4) begin
        fail($sformatf("%s: index %0d not yet written holds %0d", what, i, value));
        bad++;
      end
    end else if (i % 24 == 0 || i % 24 == 1) begin
      if (value != 0 && bad < 4) begin
        fail($sformatf("%s: power-control index %0d holds %0d, not 0", what, i, value));
        bad++;
      end
    end else if ((value <= 4 && !tx_code[symbol % 1536]) || (value >= -4 && tx_code[symbol % 1536])) begin
      if (bad < 4)
        fail($sformatf("%s: index %0d holds %0d for code bit %b", what, i, value, tx_code[symbol % 1536]));
      bad++;
    end
  end
endtask

// ---------------------------------------------------------------------
// bit-exact rake model, fed with the samples as written

// The model takes the popped samples in order, and each register write
// between the two samples whose FIFO reads it falls between. The bench
// cannot see a FIFO read. The pins take a sample at one clk_rx edge and
// the next edge writes it into the FIFO; the read follows three to five
// core edges later (42 ns at most in traffic). So in traffic a data word
// taken 45 to 95 ns after a clk_rx edge is written after the read of the
// sample that this edge wrote, and before the read of the next one (at
// least three core edges after the next clk_rx edge). Only such timed
// writes go into the model, after the sample that the pins took at the edge
// before. Time tracking stays off, so the FIFO read cycle of a sample
// changes nothing else in the model.

rake_model_pkg::rake_model rake;
bit     rake_on = 0;
longint rake_first_edge;
longint rake_fed;
int     timed_writes = 0;

typedef struct {
  longint    rx_edge;
  int        address;
  bit [30:0] value;
} rake_write_t;
rake_write_t rake_writes[$];

// power-control decisions of the model, matched with pc_log in order
int rake_pc_matched;
int rake_pc_first;

task automatic timed_write(input int address, input bit [30:0] value);
  int mark;
  wait_cmd_idle();
  send_word(cmd_header(OP_REG_WRITE, 1, address));
  wait_cmd_idle();
  cycles(2);
  @(posedge clk_rx);
  cycles(4);
  mark = 6000 + timed_writes;
  timed_writes++;
  send_word(data_word(value), -1, mark);
  wait_cmd_idle();
  cycles(1);
  if (!mark_phase.exists(mark) || mark_phase[mark] < 45.0 || mark_phase[mark] > 95.0) begin
    fail($sformatf("timed write of %02h taken %0.1f ns after a clk_rx edge, outside 45 to 95 ns", address,
                   mark_phase.exists(mark) ? mark_phase[mark] : -1.0));
    return;
  end
  rake_writes.push_back('{rx_edge: mark_rx_edges[mark] - 1, address: address, value: value});
endtask

// Decision k of the model against the k-th strobe at the port: the bit,
// and 11 to 13 core edges from the clk_rx edge that wrote the deciding
// sample into the FIFO (the FIFO crossing of 3 to 5 edges, and 8 from the
// FIFO read).
function automatic void rake_match_decisions();
  rake_model_pkg::pc_entry_t d;
  longint rx_edge;
  int latency;
  while (rake.pc_q.size() > 0 && rake_pc_first + rake_pc_matched < pc_log.size()) begin
    d = rake.pc_q.pop_front();
    rx_edge = rake_first_edge + d.sample;
    latency = int'(pc_log[rake_pc_first + rake_pc_matched].core_edges - hist_core_edges[(rx_edge + 1) % 65536]);
    if (pc_log[rake_pc_first + rake_pc_matched].decision != d.decision)
      fail($sformatf("decision of group %0d is %b, the rake model gives %b", d.group,
                     pc_log[rake_pc_first + rake_pc_matched].decision, d.decision));
    if (latency < 11 || latency > 13)
      fail($sformatf("decision of group %0d on pc_strobe %0d core edges after the clk_rx edge of its sample, not 11 to 13",
                     d.group, latency));
    rake_pc_matched++;
  end
endfunction

// Feeds the model every sample up to the one written at edge last_edge.
function automatic void rake_feed(input longint last_edge);
  longint rx_edge;
  while (rake_first_edge + rake_fed <= last_edge) begin
    rx_edge = rake_first_edge + rake_fed;
    rake.sample(int'(hist_i[rx_edge % HISTORY]), int'(hist_q[rx_edge % HISTORY]), 2 * rake_fed);
    rake_fed++;
    while (rake_writes.size() > 0 && rake_writes[0].rx_edge <= rx_edge) begin
      if (rake_writes[0].address == REG_SYSTIME)
        rake.preset_time(int'(rake_writes[0].value[19:0]));
      else
        rake.write(rake_writes[0].address, int'(rake_writes[0].value));
      void'(rake_writes.pop_front());
    end
  end
  rake_match_decisions();
endfunction

always @(posedge clk_rx)
  if (rake_on && rx_edges % 256 == 0)
    rake_feed(rx_edges - 300);

// Starts the model at the first popped sample, whose time is 0; offset is
// system time less the count of the rx edge that wrote the sample.
function automatic void rake_start(input int offset);
  rake = new();
  rake_first_edge = -offset - 1;
  rake_fed = 0;
  rake_writes.delete();
  rake_pc_first = pc_log.size();
  rake_pc_matched = 0;
  rake_on = 1;
endfunction

// Soft symbols of one frame in a bank, read back through DI_READ, against
// the model's symbol writes; returns the words read.
task automatic check_bank_against_rake(input bit bank, input int frame_symbol, output bit [15:0] words[192]);
  got_packet g;
  int id;
  int position;
  int value;
  int checked;
  int bad;
  for (int k = 0; k < 192; k++)
    di_known[256 * bank + k] = 0;
  id = mem_read(OP_DI_READ, 256 * bank, 192);
  wait_reply(id, g);
  if (g == null)
    return;
  for (int k = 0; k < 192; k++)
    words[k] = g.words[k][15:0];
  checked = 0;
  bad = 0;
  foreach (rake.sym_q[k]) begin
    if (rake.sym_q[k].bank != bank || rake.sym_q[k].symbol - rake.sym_q[k].index != frame_symbol)
      continue;
    position = position_of(rake.sym_q[k].index);
    value = int'($signed(words[position / 2][8 * (position % 2) +: 8]));
    checked++;
    if (value != rake.sym_q[k].value) begin
      bad++;
      if (bad <= 5)
        fail($sformatf("soft symbol %0d of the frame reads %0d, the rake model wrote %0d", rake.sym_q[k].index, value,
                       rake.sym_q[k].value));
    end
  end
  note($sformatf("%0d soft symbols of bank %0d against the rake model, %0d differ", checked, bank, bad));
  if (checked != 384)
    fail($sformatf("the rake model wrote %0d symbols of the frame, not 384", checked));
endtask
