// ==========================================================================
// sine_cosine.v: quarter-wave sine and cosine generator
// ==========================================================================

module sine_cosine (
  input  wire        clock,
  input  wire [15:0] phase,
  output reg  [11:0] cosine,
  output reg  [11:0] sine
);

  // Outputs follow the phase after this many clock edges. The first stage
  // holds only a 10-bit increment, so the phase may come from a short cone.
  /* verilator lint_off UNUSEDPARAM */
  localparam SINE_LATENCY = 2;
  /* verilator lint_on UNUSEDPARAM */

  // ------------------------------------------------------------------------
  // Quarter table
  // ------------------------------------------------------------------------

  // BEGIN GENERATED TABLE
  // Written by scripts/gen_sine_table.py; edit the script, not these lines.
  // Entry n sits at bits [11n +: 11], so the last entry comes first.
  localparam [2826:0] QUARTER_TABLE = {
    11'd2047, 11'd2047, 11'd2047, 11'd2047, 11'd2046, 11'd2046, 11'd2046, 11'd2045,
    11'd2045, 11'd2044, 11'd2043, 11'd2042, 11'd2041, 11'd2040, 11'd2039, 11'd2038,
    11'd2037, 11'd2036, 11'd2035, 11'd2033, 11'd2032, 11'd2030, 11'd2028, 11'd2027,
    11'd2025, 11'd2023, 11'd2021, 11'd2019, 11'd2017, 11'd2015, 11'd2012, 11'd2010,
    11'd2008, 11'd2005, 11'd2003, 11'd2000, 11'd1997, 11'd1994, 11'd1992, 11'd1989,
    11'd1986, 11'd1983, 11'd1979, 11'd1976, 11'd1973, 11'd1969, 11'd1966, 11'd1962,
    11'd1959, 11'd1955, 11'd1951, 11'd1948, 11'd1944, 11'd1940, 11'd1936, 11'd1932,
    11'd1927, 11'd1923, 11'd1919, 11'd1914, 11'd1910, 11'd1905, 11'd1901, 11'd1896,
    11'd1891, 11'd1886, 11'd1881, 11'd1876, 11'd1871, 11'd1866, 11'd1861, 11'd1856,
    11'd1850, 11'd1845, 11'd1840, 11'd1834, 11'd1828, 11'd1823, 11'd1817, 11'd1811,
    11'd1805, 11'd1799, 11'd1793, 11'd1787, 11'd1781, 11'd1775, 11'd1769, 11'd1762,
    11'd1756, 11'd1749, 11'd1743, 11'd1736, 11'd1729, 11'd1723, 11'd1716, 11'd1709,
    11'd1702, 11'd1695, 11'd1688, 11'd1681, 11'd1674, 11'd1666, 11'd1659, 11'd1652,
    11'd1644, 11'd1637, 11'd1629, 11'd1621, 11'd1614, 11'd1606, 11'd1598, 11'd1590,
    11'd1582, 11'd1574, 11'd1566, 11'd1558, 11'd1550, 11'd1542, 11'd1533, 11'd1525,
    11'd1517, 11'd1508, 11'd1500, 11'd1491, 11'd1483, 11'd1474, 11'd1465, 11'd1456,
    11'd1447, 11'd1439, 11'd1430, 11'd1421, 11'd1411, 11'd1402, 11'd1393, 11'd1384,
    11'd1375, 11'd1365, 11'd1356, 11'd1347, 11'd1337, 11'd1328, 11'd1318, 11'd1308,
    11'd1299, 11'd1289, 11'd1279, 11'd1269, 11'd1259, 11'd1249, 11'd1239, 11'd1229,
    11'd1219, 11'd1209, 11'd1199, 11'd1189, 11'd1179, 11'd1168, 11'd1158, 11'd1148,
    11'd1137, 11'd1127, 11'd1116, 11'd1106, 11'd1095, 11'd1085, 11'd1074, 11'd1063,
    11'd1052, 11'd1042, 11'd1031, 11'd1020, 11'd1009, 11'd 998, 11'd 987, 11'd 976,
    11'd 965, 11'd 954, 11'd 943, 11'd 932, 11'd 920, 11'd 909, 11'd 898, 11'd 887,
    11'd 875, 11'd 864, 11'd 852, 11'd 841, 11'd 830, 11'd 818, 11'd 807, 11'd 795,
    11'd 783, 11'd 772, 11'd 760, 11'd 748, 11'd 737, 11'd 725, 11'd 713, 11'd 701,
    11'd 690, 11'd 678, 11'd 666, 11'd 654, 11'd 642, 11'd 630, 11'd 618, 11'd 606,
    11'd 594, 11'd 582, 11'd 570, 11'd 558, 11'd 546, 11'd 534, 11'd 522, 11'd 510,
    11'd 497, 11'd 485, 11'd 473, 11'd 461, 11'd 449, 11'd 436, 11'd 424, 11'd 412,
    11'd 399, 11'd 387, 11'd 375, 11'd 362, 11'd 350, 11'd 338, 11'd 325, 11'd 313,
    11'd 300, 11'd 288, 11'd 275, 11'd 263, 11'd 251, 11'd 238, 11'd 226, 11'd 213,
    11'd 201, 11'd 188, 11'd 176, 11'd 163, 11'd 151, 11'd 138, 11'd 126, 11'd 113,
    11'd 100, 11'd  88, 11'd  75, 11'd  63, 11'd  50, 11'd  38, 11'd  25, 11'd  13,
    11'd   0
  };
  // END GENERATED TABLE

  // ------------------------------------------------------------------------
  // Stage 1: round to 1024 points
  // ------------------------------------------------------------------------

  reg  [9:0] point;
  wire [4:0] unused_fraction = phase[4:0];

  always @(posedge clock) begin
    point <= phase[15:6] + {9'd0, phase[5]};
  end

  // ------------------------------------------------------------------------
  // Stage 2: table reads, quadrant fold
  // ------------------------------------------------------------------------

  wire [1:0]  quadrant = point[9:8];
  wire [7:0]  index    = point[7:0];
  wire [8:0]  mirror   = 9'd256 - {1'b0, index};

  wire [10:0] direct_value = QUARTER_TABLE[11 * index +: 11];
  wire [10:0] mirror_value = QUARTER_TABLE[11 * mirror +: 11];

  wire [10:0] sine_magnitude   = quadrant[0] ? mirror_value : direct_value;
  wire [10:0] cosine_magnitude = quadrant[0] ? direct_value : mirror_value;
  wire        sine_negative    = quadrant[1];
  wire        cosine_negative  = quadrant[1] ^ quadrant[0];

  always @(posedge clock) begin
    sine   <= sine_negative   ? -{1'b0, sine_magnitude}   : {1'b0, sine_magnitude};
    cosine <= cosine_negative ? -{1'b0, cosine_magnitude} : {1'b0, cosine_magnitude};
  end

endmodule
