// Reference permutations and sizes for the top-level testbench
`timescale 1ns/1ps

package ilv_ref_pkg;

  localparam int KMAX = 6144;
  localparam int STD_LTE = 0;
  localparam int STD_HSPA = 1;

  // results of the last build_perm call
  int ref_pi [KMAX];
  int ref_pi_inv [KMAX];
  int ref_w;
  int ref_diff [6];

  // QPP coefficients, 3GPP TS 36.212 Table 5.1.3-3 (the sizes the bench uses)
  function automatic bit lte_coeffs(input int k, output int f1, output int f2);
    f1 = 0;
    f2 = 0;
    case (k)
      40: begin f1 = 3; f2 = 10; end
      104: begin f1 = 7; f2 = 26; end
      1024: begin f1 = 31; f2 = 64; end
      1504: begin f1 = 49; f2 = 846; end
      5248: begin f1 = 113; f2 = 902; end
      6144: begin f1 = 263; f2 = 480; end
      default: return 0;
    endcase
    return 1;
  endfunction

  function automatic bit is_prime(input int n);
    if (n < 2)
      return 0;
    for (int d = 2; d * d <= n; d++)
      if (n % d == 0)
        return 0;
    return 1;
  endfunction

  function automatic int gcd(input int a, input int b);
    int t;
    while (b != 0) begin
      t = a % b;
      a = b;
      b = t;
    end
    return a;
  endfunction

  function automatic int pow_mod(input int base, input int exponent, input int modulus);
    longint result;
    longint b;
    result = 1;
    b = base % modulus;
    while (exponent > 0) begin
      if (exponent % 2 == 1)
        result = (result * b) % modulus;
      b = (b * b) % modulus;
      exponent = exponent / 2;
    end
    return int'(result);
  endfunction

  // The standard's table of v lists the least primitive root of each prime.
  function automatic int primitive_root(input int p);
    bit ok;
    for (int v = 2; v < p; v++) begin
      ok = 1;
      for (int q = 2; q < p; q++)
        if ((p - 1) % q == 0 && is_prime(q) && pow_mod(v, (p - 1) / q, p) == 1)
          ok = 0;
      if (ok)
        return v;
    end
    return 0;
  endfunction

  // lane width: LTE K/16 or K/8, HSPA+ the smallest W >= ceil(K/16) coprime to R
  function automatic int lane_width(input int standard, input int k, input int rows);
    int w;
    if (standard == STD_LTE)
      return (k % 16 == 0) ? k / 16 : k / 8;
    w = (k + 15) / 16;
    while (gcd(w, rows) != 1)
      w++;
    return w;
  endfunction

  function automatic int lane_share(input int k, input int w, input int lane);
    int rest;
    rest = k - lane * w;
    if (rest < 0)
      rest = 0;
    return (rest < w) ? rest : w;
  endfunction

  function automatic int check_perm(input int k);
    bit seen [KMAX];
    int errors;
    errors = 0;
    for (int x = 0; x < k; x++)
      seen[x] = 0;
    for (int x = 0; x < k; x++) begin
      if (ref_pi[x] < 0 || ref_pi[x] >= k || seen[ref_pi[x]])
        errors++;
      else
        seen[ref_pi[x]] = 1;
    end
    for (int x = 0; x < k; x++)
      ref_pi_inv[ref_pi[x] % k] = x;
    return errors;
  endfunction

  // LTE: pi, its forward differences at 0, and those of the inverse found by brute force
  function automatic int build_lte(input int k);
    int f1;
    int f2;
    int errors;
    longint acc;
    longint binom [6];
    if (!lte_coeffs(k, f1, f2))
      return 1;
    for (int x = 0; x < k; x++)
      ref_pi[x] = int'((longint'(f1) * x + longint'(f2) * x * x) % k);
    errors = check_perm(k);
    ref_diff[0] = (f1 + f2) % k;
    ref_diff[1] = (2 * f2) % k;

    // binomials with alternating sign, row n
    for (int n = 1; n <= 5; n++) begin
      binom[0] = 1;
      for (int j = 1; j <= n; j++)
        binom[j] = binom[j - 1] * (n - j + 1) / j;
      if (n <= 4) begin
        acc = 0;
        for (int j = 0; j <= n; j++)
          acc += (((n - j) % 2 == 0) ? binom[j] : -binom[j]) * ref_pi_inv[j];
        ref_diff[1 + n] = int'(((acc % k) + k) % k);
      end else begin

        // the AGU walks the inverse with four differences, so the fifth must vanish
        for (int x = 0; x + 5 < k; x++) begin
          acc = 0;
          for (int j = 0; j <= 5; j++)
            acc += (((5 - j) % 2 == 0) ? binom[j] : -binom[j]) * ref_pi_inv[x + j];
          if (acc % k != 0) begin
            $display("ERROR reference: LTE K=%0d inverse has degree above 4 (fifth difference at x=%0d)", k, x);
            errors++;
            break;
          end
        end
      end
    end
    ref_w = lane_width(STD_LTE, k, 1);
    return errors;
  endfunction

  // HSPA+: 3GPP TS 25.212, section 4.2.3.2.3
  function automatic int build_hspa(input int k);
    int rows;
    int p;
    int columns;
    int v;
    int n;
    int candidate;
    int count;
    int s [256];
    int q [20];
    int r [20];
    int t [20];
    int u [20][258];
    int pattern_a [20] = '{19, 9, 14, 4, 0, 2, 5, 7, 12, 18, 16, 13, 17, 15, 3, 1, 6, 11, 8, 10};
    int pattern_b [20] = '{19, 9, 14, 4, 0, 2, 5, 7, 12, 18, 10, 8, 13, 17, 3, 1, 16, 6, 15, 11};
    int swap;

    if (k < 40 || k > 5114)
      return 1;

    // rows
    if (k <= 159)
      rows = 5;
    else if (k <= 200 || (k >= 481 && k <= 530))
      rows = 10;
    else
      rows = 20;

    // prime and columns
    if (k >= 481 && k <= 530) begin
      p = 53;
      columns = 53;
    end else begin
      p = 7;
      while (!(is_prime(p) && k <= rows * (p + 1)))
        p++;
      if (k <= rows * (p - 1))
        columns = p - 1;
      else if (k <= rows * p)
        columns = p;
      else
        columns = p + 1;
    end

    // base sequence
    v = primitive_root(p);
    s[0] = 1;
    for (int j = 1; j <= p - 2; j++)
      s[j] = (v * s[j - 1]) % p;

    // prime sequence q, then r through the inter-row pattern
    q[0] = 1;
    for (int i = 1; i < rows; i++) begin
      candidate = q[i - 1] + 1;
      while (!(is_prime(candidate) && gcd(candidate, p - 1) == 1 && candidate > 6))
        candidate++;
      q[i] = candidate;
    end
    for (int i = 0; i < rows; i++) begin
      if (rows == 5)
        t[i] = 4 - i;
      else if (rows == 10)
        t[i] = 9 - i;
      else if ((k >= 2281 && k <= 2480) || (k >= 3161 && k <= 3210))
        t[i] = pattern_a[i];
      else
        t[i] = pattern_b[i];
    end
    for (int i = 0; i < rows; i++)
      r[t[i]] = q[i];

    // intra-row permutation, three cases
    for (int i = 0; i < rows; i++) begin
      for (int j = 0; j <= p - 2; j++) begin
        u[i][j] = s[(j * r[i]) % (p - 1)];
        if (columns == p - 1)
          u[i][j] = u[i][j] - 1;
      end
      if (columns >= p)
        u[i][p - 1] = 0;
      if (columns == p + 1)
        u[i][p] = p;
    end
    if (columns == p + 1 && k == rows * columns) begin
      swap = u[rows - 1][p];
      u[rows - 1][p] = u[rows - 1][0];
      u[rows - 1][0] = swap;
    end

    // read out column by column, pruning
    count = 0;
    for (int j = 0; j < columns; j++)
      for (int i = 0; i < rows; i++) begin
        n = t[i] * columns + u[t[i]][j];
        if (n < k) begin
          ref_pi[count] = n;
          count++;
        end
      end
    if (count != k)
      return 1;
    ref_w = lane_width(STD_HSPA, k, rows);
    for (int i = 0; i < 6; i++)
      ref_diff[i] = 0;
    return check_perm(k);
  endfunction

  function automatic int build_perm(input int standard, input int k);
    if (standard == STD_LTE)
      return build_lte(k);
    return build_hspa(k);
  endfunction

endpackage
