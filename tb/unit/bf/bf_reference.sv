// ============================================================================
// bf_reference.sv   Beamformer reference arithmetic for unit testbenches
// ============================================================================

package bf_reference;

  import acam_pkg::*;

  `include "carrier_table.svh"

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Samples are a hash of microphone, band and absolute index, or a fixed
  // phasor per microphone and band for a coherent source.
  int     sample_mode = 0;
  longint tone_i [64][2];
  longint tone_q [64][2];
  longint geo_x  [64];
  longint geo_y  [64];

  function automatic longint hash_value(int m, int b, longint n, int part);
    longint h;
    h = (longint'(m) * 64'd2654435761 + longint'(b) * 64'd40503 + n * 64'd2246822519
         + longint'(part) * 64'd3266489917) & 64'hFFFFFFFF;
    h = (h ^ (h >> 15)) * 64'd2246822519 & 64'hFFFFFFFF;
    h = h ^ (h >> 13);
    return (h % 131071) - 65535;
  endfunction

  function automatic longint sample_i(int m, int b, longint n);
    return sample_mode == 1 ? tone_i[m][b] : hash_value(m, b, n, 0);
  endfunction

  function automatic longint sample_q(int m, int b, longint n);
    return sample_mode == 1 ? tone_q[m][b] : hash_value(m, b, n, 1);
  endfunction

  // ==========================================================================
  // Arithmetic of the specification
  // ==========================================================================

  function automatic longint rnd(longint a, int s);
    return s > 0 ? (a + (longint'(1) << (s - 1))) >>> s : a;
  endfunction

  function automatic longint limit(longint a, longint low, longint high);
    return a < low ? low : (a > high ? high : a);
  endfunction

  function automatic longint wrap(longint a, int bits);
    return (a << (64 - bits)) >>> (64 - bits);
  endfunction

  function automatic longint focus_constant(imaging_config_t set, int m);
    longint radius_square;
    radius_square = ((geo_x[m] * geo_x[m]) >>> 20) + ((geo_y[m] * geo_y[m]) >>> 20);
    return (longint'(set.focus_curvature) * radius_square) >>> 17;
  endfunction

  // Start delay without the direction terms, focus constant included
  function automatic longint start_base(imaging_config_t set, int m);
    return (longint'(set.delay_base) << 24) + ((m % 2 == 1) ? 43691 : 0) - (focus_constant(set, m) << 13);
  endfunction

  function automatic longint focus_offset(imaging_config_t set, int m);
    return ((start_base(set, m) + 65536) >>> 17) & 4095;
  endfunction

  function automatic longint tau(imaging_config_t set, int m, int r, int c);
    longint gx, gy, column_step, row_step, start;
    gx          = geo_x[m];
    gy          = geo_y[m];
    column_step = (gx * longint'(set.du)) >>> 6;
    row_step    = (gy * longint'(set.dv)) >>> 6;
    start       = start_base(set, m) + ((gx * longint'(set.u0)) >>> 6) + ((gy * longint'(set.v0)) >>> 6);
    return wrap(start + longint'(r) * row_step + longint'(c) * column_step, 36);
  endfunction

  function automatic longint focus_term(imaging_config_t set, int m, int r, int c);
    longint far, square;
    far    = wrap((tau(set, m, r, c) >>> 11) - (focus_offset(set, m) << 6), 18);
    square = (far * far) >>> 18;
    return (longint'(set.focus_curvature) * square) >>> 17;
  endfunction

  function automatic longint delay(imaging_config_t set, int m, int r, int c);
    return limit(((tau(set, m, r, c) >>> 13) + focus_term(set, m, r, c) + 1) >>> 1, 0, 131071);
  endfunction

  function automatic int phase_index(imaging_config_t set, int b, longint t);
    longint freq;
    freq = b == 1 ? longint'(set.band1_freq) : longint'(set.band0_freq);
    return int'(((freq * t) >> 15) & 1023);
  endfunction

  // Rotated sample of one microphone for one slot
  task automatic rotated(input imaging_config_t set, input int m, input int b, input int r,
                         input int c, input longint index, output longint yi, output longint yq);
    longint t, q, a, f, x0i, x0q, x1i, x1q, xi, xq, cs, sn;
    int     i;
    t   = delay(set, m, r, c);
    q   = -t;
    a   = index + (q >>> 10);
    f   = q & 1023;
    x0i = sample_i(m, b, a);
    x0q = sample_q(m, b, a);
    x1i = sample_i(m, b, a + 1);
    x1q = sample_q(m, b, a + 1);
    xi  = x0i + rnd(f * (x1i - x0i), 10);
    xq  = x0q + rnd(f * (x1q - x0q), 10);
    i   = phase_index(set, b, t);
    cs  = longint'(carrier_cos_entry(10'(i)));
    sn  = longint'(carrier_sin_entry(10'(i)));
    yi  = rnd(xi * cs + xq * sn, 17);
    yq  = rnd(xq * cs - xi * sn, 17);
  endtask

  // Beam power of one slot, with its saturation count
  task automatic slot_power(input imaging_config_t set, input int b, input int r, input int c,
                            input longint index, output longint power, output int sats);
    longint si, sq, yi, yq, bi, bq;
    si = 0;
    sq = 0;
    for (int m = 0; m < 64; m++) begin
      rotated(set, m, b, r, c, index, yi, yq);
      si += yi;
      sq += yq;
    end
    bi    = rnd(si, 6);
    bq    = rnd(sq, 6);
    sats  = int'(bi > 131071 || bi < -131071) + int'(bq > 131071 || bq < -131071);
    bi    = limit(bi, -131071, 131071);
    bq    = limit(bq, -131071, 131071);
    power = rnd(bi * bi + bq * bq, int'(set.power_shift));
  endtask

  // ==========================================================================
  // Map record
  // ==========================================================================

  longint record_words [$];
  longint record_sats;

  task automatic build_record(input map_descriptor_t desc);
    imaging_config_t set;
    longint          acc [2][4800];
    longint          power;
    longint          limit36;
    int              sats;
    set         = desc.settings;
    limit36     = (longint'(1) << 36) - 1;
    record_sats = 0;
    for (int s = 0; s < int'(set.snapshots); s++)
      for (int b = 0; b < 2; b++)
        for (int r = 0; r < int'(set.rows); r++)
          for (int c = 0; c < int'(set.cols); c++) begin
            int p;
            p = r * int'(set.cols) + c;
            slot_power(set, b, r, c, longint'(desc.start_index) + longint'(s) * longint'(set.spacing),
                       power, sats);
            record_sats += sats;
            if (s == 0) begin
              acc[b][p] = power;
            end else if (acc[b][p] + power > limit36) begin
              acc[b][p] = limit36;
              record_sats += 1;
            end else begin
              acc[b][p] = acc[b][p] + power;
            end
          end

    record_words = {};
    record_words.push_back(64'h4D415030);
    record_words.push_back(longint'(desc.map_number));
    record_words.push_back(longint'(desc.start_index));
    record_words.push_back(longint'(set.cols) | longint'(set.rows) << 8 | longint'(set.snapshots) << 16
                           | longint'(set.power_shift) << 24);
    record_words.push_back(longint'(set.band0_freq));
    record_words.push_back(longint'(set.band1_freq));
    record_words.push_back(longint'(set.u0) & 64'hFFFFFFFF);
    record_words.push_back(longint'(set.du) & 64'hFFFFFFFF);
    record_words.push_back(longint'(set.v0) & 64'hFFFFFFFF);
    record_words.push_back(longint'(set.dv) & 64'hFFFFFFFF);
    record_words.push_back(longint'(set.delay_base) | longint'(set.spacing) << 8);
    record_words.push_back(longint'(set.period));
    record_words.push_back(record_sats);
    record_words.push_back(longint'(set.power_shift) + 4);
    record_words.push_back(longint'(set.focus_curvature) | longint'(set.calibration) << 16);
    record_words.push_back(0);
    for (int b = 0; b < 2; b++)
      for (int p = 0; p < int'(set.rows) * int'(set.cols); p++)
        record_words.push_back(limit(rnd(acc[b][p], 4), 0, 64'hFFFFFFFF));
  endtask

endpackage
