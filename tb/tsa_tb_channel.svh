// ============================================================================
// tsa_tb_channel.svh : PR1 read channel model for the bench
// ============================================================================

// ----------------------------------------------------------------------------
// Channel constants
// ----------------------------------------------------------------------------

localparam real PI            = 3.14159265358979;
localparam real LEVEL_LSB     = 24.0;     // one PR1 unit, so +2 is 48 LSB
localparam int  KERNEL_SPAN   = 16;       // pulse taken to +-16 bit cells
localparam int  KERNEL_STEPS  = 256;      // table points per bit cell
localparam int  BIT_COUNT     = 1 << 16;
localparam int  BIT_START     = 64;       // bit time at sample 0

localparam int  READER_NORMAL   = 0;
localparam int  READER_CONSTANT = 1;
localparam int  READER_NOISE    = 2;
localparam int  READER_RANDOM   = 3;     // uniform within +-reader_value, no channel
localparam int  READER_TWIN     = 4;     // second reader repeats the first one's samples
localparam int  READER_PATTERN  = 5;     // capture_pattern over the capture, zero elsewhere

// ----------------------------------------------------------------------------
// Channel state, one set per head
// ----------------------------------------------------------------------------

real kernel_table [0:2*KERNEL_SPAN*KERNEL_STEPS];
byte bit_sign     [2][BIT_COUNT];

real rate          [2];   // bit cells per sample
real anchor_time   [2];   // sample time at which anchor_bit holds
real anchor_bit    [2];
real dither_amp    [2];   // samples
real dither_period [2];   // samples
real skew          [2];   // second reader behind the first, samples
real noise_sigma   [2];   // LSB
int  reader_mode   [2][2];
int  reader_value  [2][2];   // constant reader output, LSB
real reader_gain   [2][2];
int  reader_offset [2][2];   // DC offset, LSB

byte    capture_pattern [2][2][256];
longint pattern_start   [2];   // sample time of the pattern's first sample

// Windowed duobinary pulse. The Hann window keeps the pulse exactly
// zero at every other bit instant, so the samples there are 0 or +-2 units.
function automatic real pulse(input real x);
    real sinc;
    if (x <= -KERNEL_SPAN || x >= KERNEL_SPAN)
        return 0.0;
    sinc = (x == 0.0) ? 1.0 : $sin(PI * x) / (PI * x);
    return sinc * 0.5 * (1.0 + $cos(PI * x / KERNEL_SPAN));
endfunction

function automatic real gaussian();
    real first;
    real second;
    first  = ($urandom + 1.0) / 4294967297.0;
    second = $urandom / 4294967296.0;
    return $sqrt(-2.0 * $ln(first)) * $cos(2.0 * PI * second);
endfunction

task automatic channel_init();
    for (int i = 0; i <= 2 * KERNEL_SPAN * KERNEL_STEPS; i++)
        kernel_table[i] = pulse(real'(i) / KERNEL_STEPS - KERNEL_SPAN);
    for (int h = 0; h < 2; h++) begin
        for (int k = 0; k < BIT_COUNT; k++)
            bit_sign[h][k] = $urandom_range(1, 0) ? 8'sd1 : -8'sd1;
        rate[h]          = 1.0;
        anchor_time[h]   = 0.0;
        anchor_bit[h]    = BIT_START;
        dither_amp[h]    = 0.0;
        dither_period[h] = 1.0e6;
        skew[h]          = 0.0;
        noise_sigma[h]   = 0.0;
        for (int r = 0; r < 2; r++) begin
            reader_mode[h][r]   = READER_NORMAL;
            reader_value[h][r]  = 0;
            reader_gain[h][r]   = 1.0;
            reader_offset[h][r] = 0;
        end
        pattern_start[h] = -1000000;
    end
endtask

// ----------------------------------------------------------------------------
// Bit timing
// ----------------------------------------------------------------------------

function automatic real dither(input int h, input real t);
    if (dither_amp[h] == 0.0)
        return 0.0;
    return dither_amp[h] * $sin(2.0 * PI * t / dither_period[h]);
endfunction

// Bit time of a reader at sample time t: bit k sits where it equals k.
function automatic real bit_time(input int h, input int reader, input real t);
    real local_t;
    local_t = (reader == 1) ? t - skew[h] : t;
    return anchor_bit[h] + rate[h] * ((local_t - anchor_time[h])
           - (dither(h, local_t) - dither(h, anchor_time[h])));
endfunction

function automatic int bit_now(input int h, input int reader);
    return int'($floor(bit_time(h, reader, 2.0 * core_cycle)));
endfunction

function automatic int pr1_level(input int h, input int k);
    if (k < 1 || k >= BIT_COUNT)
        return 0;
    return bit_sign[h][k] + bit_sign[h][k - 1];
endfunction

// New rate, phase and dither for a head from a point a few cycles ahead.
// Bit instants then fall phase samples after the first reader's samples
// (exactly so at rate 1.00 without dither). Bit time only moves forward.
task automatic set_timing(input int h, input real new_rate, input real phase,
                          input real new_dither_amp, input real new_dither_period);
    real start_time;
    real start_bit;
    start_time = 2.0 * (core_cycle + 4);
    start_bit  = bit_time(h, 0, start_time);
    rate[h]          = new_rate;
    dither_amp[h]    = new_dither_amp;
    dither_period[h] = new_dither_period;
    anchor_time[h]   = start_time;
    anchor_bit[h]    = $floor(start_bit) + 1.0 - phase * new_rate;
endtask

// New rate from a point a few cycles ahead, with no jump in bit time
task automatic slide_rate(input int h, input real new_rate);
    real start_time;
    start_time     = 2.0 * (core_cycle + 4);
    anchor_bit[h]  = bit_time(h, 0, start_time);
    anchor_time[h] = start_time;
    rate[h]        = new_rate;
    dither_amp[h]  = 0.0;
endtask

// ----------------------------------------------------------------------------
// Samples
// ----------------------------------------------------------------------------

function automatic real waveform(input int h, input real u);
    int  first;
    real fraction;
    real position;
    int  index;
    real weight;
    real sum;
    first    = int'($floor(u));
    fraction = u - first;
    sum      = 0.0;
    for (int j = -KERNEL_SPAN + 1; j <= KERNEL_SPAN; j++) begin
        position = (fraction - j + KERNEL_SPAN) * KERNEL_STEPS;
        index    = int'($floor(position));
        weight   = position - index;
        if (index >= 0 && index < 2 * KERNEL_SPAN * KERNEL_STEPS)
            sum += pr1_level(h, first + j)
                   * ((1.0 - weight) * kernel_table[index] + weight * kernel_table[index + 1]);
    end
    return LEVEL_LSB * sum;
endfunction

function automatic logic [6:0] quantize(input real x);
    int value;
    value = int'($floor(x + 0.5));
    if (value > 63)
        value = 63;
    if (value < -64)
        value = -64;
    return value[6:0];
endfunction

function automatic logic [6:0] reader_sample(input int h, input int reader, input real t);
    real    noise;
    longint index;
    noise = (noise_sigma[h] > 0.0) ? noise_sigma[h] * gaussian() : 0.0;
    index = longint'(t) - pattern_start[h];
    case (reader_mode[h][reader])
        READER_CONSTANT: return reader_value[h][reader][6:0];
        READER_NOISE:    return quantize(noise);
        READER_RANDOM:   return 7'($urandom_range(2 * reader_value[h][reader]) - reader_value[h][reader]);
        READER_PATTERN:  return (index >= 0 && index < 256) ? capture_pattern[h][reader][index][6:0] : 7'd0;
        default:         return quantize(reader_gain[h][reader] * waveform(h, bit_time(h, reader, t))
                                         + reader_offset[h][reader] + noise);
    endcase
endfunction

// ----------------------------------------------------------------------------
// Preamble
// ----------------------------------------------------------------------------

// Write the 2T preamble (++--) over count bits from start. The caller
// places start ahead of both readers, so neither has seen the bits yet.
task automatic write_preamble(input int h, input int start, input int count);
    for (int i = 0; i < count; i++)
        if (start + i < BIT_COUNT)
            bit_sign[h][start + i] = (i % 4 < 2) ? 8'sd1 : -8'sd1;
endtask
