// Receive samples: zero, noise, or the forward link (pilot and one
// traffic channel, as the rake chapter gives it) through up to four rays
// with their own delay, delay drift, gain and carrier offset.

localparam real SAMPLE_RATE_HZ = 9.8304e6;
localparam real TWO_PI = 6.283185307179586;

int     ray_count;
real    ray_gain[4];
real    ray_delay[4];
real    ray_drift[4];
real    ray_freq[4];
real    ray_phase[4];
real    pilot_gain;
real    traffic_gain;
int     traffic_walsh;
real    noise_sigma;

// System time of sample n is n + sys_base; the transmitter counts in the
// same units, so a ray of delay o shows offset o to the block.
longint sys_base;
longint channel_start;

// traffic symbols by transmit symbol number modulo 1536, and the
// power-control bit of each group modulo 64
bit     tx_code[1536];
bit     tx_pc_bit[64];
bit     tx_scramble[1536];
bit     tx_pc_enable;
int     tx_pc_first[64];

// recorded samples for model replay, by rx edge index modulo the depth
localparam int HISTORY = 1 << 17;
byte    hist_i[HISTORY];
byte    hist_q[HISTORY];

function automatic real gauss();
  real sum;
  sum = 0.0;
  for (int k = 0; k < 6; k++)
    sum += real'($urandom_range(65535)) / 65535.0;
  return (sum - 3.0) * 1.4142;
endfunction

function automatic int quantize(input real value);
  int v;
  v = (value >= 0.0) ? int'(value + 0.5) : -int'(-value + 0.5);
  if (v > 127)
    v = 127;
  if (v < -128)
    v = -128;
  return v;
endfunction

// Data symbol of transmit symbol k: the traffic bit with its scrambling,
// or the power-control bit unscrambled.
function automatic int tx_data(input longint k);
  int symbol;
  int group;
  symbol = int'(k % 1536);
  group = symbol / 24;
  if (tx_pc_enable && (symbol == 24 * group + tx_pc_first[group % 64] ||
                       symbol == 24 * group + tx_pc_first[group % 64] + 1))
    return tx_pc_bit[group % 64] ? -1 : 1;
  return (tx_code[symbol] ^ tx_scramble[symbol]) ? -1 : 1;
endfunction

function automatic void forward_link(input longint n, output int out_i, output int out_q);
  real sum_i;
  real sum_q;
  real tx_time;
  real re;
  real im;
  real c;
  real s;
  real phase;
  longint chip;
  longint symbol;
  int d;
  sum_i = 0.0;
  sum_q = 0.0;
  for (int r = 0; r < ray_count; r++) begin
    tx_time = real'(n + sys_base) - (ray_delay[r] + ray_drift[r] * real'(n - channel_start));
    chip = longint'($floor(tx_time / 8.0));
    chip = ((chip % 98304) + 98304) % 98304;
    symbol = chip / 64;
    d = tx_data(symbol);
    rake_model_pkg::tx_chip(pilot_gain, traffic_gain, d, traffic_walsh, chip, re, im);
    phase = ray_phase[r] + TWO_PI * ray_freq[r] * real'(n - channel_start) / SAMPLE_RATE_HZ;
    c = $cos(phase) * ray_gain[r];
    s = $sin(phase) * ray_gain[r];
    sum_i += re * c - im * s;
    sum_q += re * s + im * c;
  end
  if (noise_sigma > 0.0) begin
    sum_i += noise_sigma * gauss();
    sum_q += noise_sigma * gauss();
  end
  out_i = quantize(sum_i);
  out_q = quantize(sum_q);
endfunction

function automatic void drive_sample(input longint index);
  int value_i;
  int value_q;
  case (sample_mode)
    0: begin
      value_i = 0;
      value_q = 0;
    end
    1: begin
      value_i = $urandom_range(255) - 128;
      value_q = $urandom_range(255) - 128;
    end
    default: forward_link(index, value_i, value_q);
  endcase
  rx_i = 8'(value_i);
  rx_q = 8'(value_q);
  hist_i[index % HISTORY] = byte'(value_i);
  hist_q[index % HISTORY] = byte'(value_q);
endfunction

function automatic void channel_reset();
  ray_count = 0;
  pilot_gain = 12.0;
  traffic_gain = 8.0;
  traffic_walsh = 5;
  noise_sigma = 0.0;
  sys_base = 0;
  channel_start = 0;
  tx_pc_enable = 0;
  for (int r = 0; r < 4; r++) begin
    ray_gain[r] = 0.0;
    ray_delay[r] = 0.0;
    ray_drift[r] = 0.0;
    ray_freq[r] = 0.0;
    ray_phase[r] = 0.0;
  end
  for (int k = 0; k < 1536; k++) begin
    tx_code[k] = 0;
    tx_scramble[k] = 0;
  end
  for (int g = 0; g < 64; g++) begin
    tx_pc_bit[g] = 0;
    tx_pc_first[g] = 0;
  end
endfunction

function automatic void add_ray(input real gain, input real delay, input real freq, input real drift = 0.0);
  ray_gain[ray_count] = gain;
  ray_delay[ray_count] = delay;
  ray_freq[ray_count] = freq;
  ray_drift[ray_count] = drift;
  ray_phase[ray_count] = TWO_PI * real'($urandom_range(999)) / 1000.0;
  ray_count++;
endfunction
