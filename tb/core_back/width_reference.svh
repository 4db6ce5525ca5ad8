// Width code of a kept row, computed by the testbench from the width tables

  logic [11:0] width_log [1024];
  logic [26:0] width_fit [972];

  task automatic load_width_tables();
    width_log[1023] = 'x;
    width_fit[971] = 'x;
    $readmemh("rtl/core/width_log.mem", width_log);
    $readmemh("rtl/core/width_fit.mem", width_fit);
    if ($isunknown(width_log[1023]) || $isunknown(width_fit[971]))
      $fatal(1, "FAIL width tables rtl/core/width_log.mem and width_fit.mem missing or short");
  endtask

  function automatic int leading_one(longint value);
    int top = 0;
    for (int i = 0; i < 40; i++)
      if ((value >> i) != 0)
        top = i;
    return top;
  endfunction

  function automatic longint fit_q(int fit_row, int point);
    return longint'(width_fit[fit_row * 81 + point][17:0]);
  endfunction

  function automatic longint fit_phi(int fit_row, int point);
    return longint'($signed(width_fit[fit_row * 81 + point][26:18]));
  endfunction

  function automatic longint root_floor(longint value);
    longint root = 0;
    while ((root + 1) * (root + 1) <= value)
      root++;
    return root;
  endfunction

  function automatic int width_code(int rows, int row, int strength, int rn, int pn, int above_lam,
                                    int below_lam, int ny_abs, bit sat, bit widths_on);
    longint p0 = strength;
    bit     centre_below = rn != 0 && ((rn < 0) != (pn < 0) || pn == 0);
    longint near = centre_below ? below_lam : above_lam;
    longint far = centre_below ? above_lam : below_lam;
    longint magnitude_rn = rn < 0 ? -rn : rn;
    longint magnitude_pn = pn < 0 ? -pn : pn;
    longint c6, fs, fn, big_l, lc, frac, q, phi, a2, s2, w2, x, code;
    int     fs_top, p0_top, point, fit_row;

    if (pn == 0)
      c6 = 0;
    else if (magnitude_rn >= magnitude_pn)
      c6 = 48;
    else
      c6 = (64 * magnitude_rn) / magnitude_pn > 48 ? 48 : (64 * magnitude_rn) / magnitude_pn;
    fs = 2 * p0 + near + far;
    fn = p0 + near;

    if (row < kinabalu_pkg::WIDTH_EDGE_ROWS || row > rows - 1 - kinabalu_pkg::WIDTH_EDGE_ROWS)
      return 0;
    if (sat)
      return 0;
    if (!widths_on)
      return 0;
    if (p0 == 0 || fs < longint'(kinabalu_pkg::WIDTH_FALLOFF_MIN))
      return 0;

    fs_top = leading_one(fs);
    p0_top = leading_one(p0);
    big_l = 4096 * longint'(fs_top - p0_top - 1) + longint'(width_log[((fs << 10) >> fs_top) & 1023])
          - longint'(width_log[((p0 << 10) >> p0_top) & 1023]);
    if (big_l >= 4096)
      return 0;

    lc = (big_l < -9 * 4096 ? -9 * 4096 : big_l) + 9 * 4096;
    point = int'(lc >>> 9);
    frac = lc & 511;
    fit_row = (c6 + 2) >>> 2 > 11 ? 11 : int'((c6 + 2) >>> 2);
    q = fit_q(fit_row, point) + (((fit_q(fit_row, point + 1) - fit_q(fit_row, point)) * frac + 256) >>> 9);
    phi = frac < 256 ? fit_phi(fit_row, point) : fit_phi(fit_row, point + 1);
    if ((256 * fn - phi * fs < 0 ? phi * fs - 256 * fn : 256 * fn - phi * fs)
        > longint'(kinabalu_pkg::WIDTH_MISFIT_TOL) * fs)
      return 0;
    if (big_l < -9 * 4096 || q == (1 << 18) - 1)
      return 255;

    a2 = (longint'(ny_abs) * longint'(ny_abs)) >>> 14;
    s2 = (q * a2) >>> 16;
    if (s2 <= 256)
      return 1;
    w2 = s2 - 256 > 12000 ? 12000 : s2 - 256;
    x = (w2 * 5679) >>> 10;
    code = (root_floor(4 * x) + 1) >>> 1;
    return code > 255 ? 255 : int'(code);
  endfunction
