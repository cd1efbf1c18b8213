typedef logic signed [127:0] wide_t;

typedef struct {
  bit     ok;
  int     reason;       // 0 passed, 1 n < 9, 2 det, 3 result range, 4 area, 5 centre range
  longint origin_x;
  longint origin_y;
  longint a_x;
  longint a_y;
  longint b_x;
  longint b_y;
  longint u;
  longint v;
  bit     polarity;
  bit     turned;
  int     count;
  int     indexed;
  int     orientation;
  int     pending;      // corners that waited in the pending store
  int     lost;         // pushed out of a full pending store
  int     pixel_threshold;
  bit     buffer;
} fit_t;

// n, Si, Sj, Sii, Sij, Sjj, Sx, Six, Sjx, Sy, Siy, Sjy
typedef longint sums_t[12];

// The solve, the normalisation and the frame centre as the specification
// states them, on integers wide enough for every intermediate. The anchor
// polarity comes in the partial fit.
function automatic fit_t solve_sums(input fit_t partial, input sums_t sums);
  fit_t  fit;
  wide_t w_n, w_si, w_sj, w_sii, w_sij, w_sjj, w_sx, w_six, w_sjx, w_sy, w_siy, w_sjy;
  wide_t c00, c01, c02, c11, c12, c22, det;
  wide_t results[6];
  wide_t ex, ey, area, wu, wv;
  wide_t limit;

  fit       = partial;
  fit.count = int'(sums[0]);
  if (sums[0] < 9) begin
    fit.reason = 1;
    return fit;
  end
  w_n   = wide_t'(sums[0]);
  w_si  = wide_t'(sums[1]);
  w_sj  = wide_t'(sums[2]);
  w_sii = wide_t'(sums[3]);
  w_sij = wide_t'(sums[4]);
  w_sjj = wide_t'(sums[5]);
  w_sx  = wide_t'(sums[6]);
  w_six = wide_t'(sums[7]);
  w_sjx = wide_t'(sums[8]);
  w_sy  = wide_t'(sums[9]);
  w_siy = wide_t'(sums[10]);
  w_sjy = wide_t'(sums[11]);
  c00 = w_sii * w_sjj - w_sij * w_sij;
  c01 = w_sij * w_sj - w_si * w_sjj;
  c02 = w_si * w_sij - w_sii * w_sj;
  c11 = w_n * w_sjj - w_sj * w_sj;
  c12 = w_si * w_sj - w_n * w_sij;
  c22 = w_n * w_sii - w_si * w_si;
  det = w_n * c00 + w_si * c01 + w_sj * c02;
  if (det <= 0) begin
    fit.reason = 2;
    return fit;
  end
  results[0] = (256 * (c00 * w_sx + c01 * w_six + c02 * w_sjx)) / det;
  results[1] = (256 * (c00 * w_sy + c01 * w_siy + c02 * w_sjy)) / det;
  results[2] = (256 * (c01 * w_sx + c11 * w_six + c12 * w_sjx)) / det;
  results[3] = (256 * (c01 * w_sy + c11 * w_siy + c12 * w_sjy)) / det;
  results[4] = (256 * (c02 * w_sx + c12 * w_six + c22 * w_sjx)) / det;
  results[5] = (256 * (c02 * w_sy + c12 * w_siy + c22 * w_sjy)) / det;
  foreach (results[r]) begin
    if ((results[r] >= (wide_t'(1) <<< 21)) || (results[r] <= -(wide_t'(1) <<< 21))) begin
      fit.reason = 3;
      return fit;
    end
  end
  fit.origin_x = longint'(results[0]);
  fit.origin_y = longint'(results[1]);
  fit.a_x      = longint'(results[2]);
  fit.a_y      = longint'(results[3]);
  fit.b_x      = longint'(results[4]);
  fit.b_y      = longint'(results[5]);

  // normalisation
  if (fit.a_y > fit.a_x) begin
    {fit.a_x, fit.a_y, fit.b_x, fit.b_y} = {-fit.b_x, -fit.b_y, fit.a_x, fit.a_y};
    fit.polarity = !fit.polarity;
    fit.turned   = 1'b1;
  end else if (fit.a_y < -fit.a_x) begin
    {fit.a_x, fit.a_y, fit.b_x, fit.b_y} = {fit.b_x, fit.b_y, -fit.a_x, -fit.a_y};
    fit.polarity = !fit.polarity;
    fit.turned   = 1'b1;
  end

  // frame centre
  ex   = wide_t'(longint'(262144) - fit.origin_x);
  ey   = wide_t'(longint'(262144) - fit.origin_y);
  area = wide_t'(fit.a_x) * wide_t'(fit.b_y) - wide_t'(fit.a_y) * wide_t'(fit.b_x);
  if (area <= 0) begin
    fit.reason = 4;
    return fit;
  end
  wu = (65536 * (wide_t'(fit.b_y) * ex - wide_t'(fit.b_x) * ey)) / area;
  wv = (65536 * (wide_t'(fit.a_x) * ey - wide_t'(fit.a_y) * ex)) / area;
  limit = wide_t'(1) <<< 23;
  if ((wu >= limit) || (wu <= -limit) || (wv >= limit) || (wv <= -limit)) begin
    fit.reason = 5;
    return fit;
  end
  fit.u  = longint'(wu);
  fit.v  = longint'(wv);
  fit.ok = 1'b1;
  return fit;
endfunction
