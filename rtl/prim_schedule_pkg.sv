// Schedule tables of prim_engine, written by model/schedule/derive_schedule.py emit.
package prim_schedule_pkg;

  import isect_pkg::LANES;

  // ACTIVITY CLASSES
  localparam int CLASS_ANY = 0;
  localparam int CLASS_SPHERE = 1;  // every kind but a disk
  localparam int CLASS_DISK = 2;

  // CONTROL INPUTS
  localparam int CONTROL_CONSTANT = 0;
  localparam int CONTROL_SIGN_A = 1;

  localparam int CLOCK_PHASE_SIZE = 23;
  localparam int STORE_SOURCE_SIZE = 132;
  localparam int STORE_CLOCK_SIZE = 132;
  localparam int INPUT_PORT_SIZE = 152;
  localparam int INPUT_SOURCE_SIZE = 152;
  localparam int INPUT_NEG_SIZE = 152;
  localparam int ACTIVITY_OFFSET_SIZE = 85;
  localparam int ACTIVITY_PRIM_SIZE = 85;
  localparam int ACTIVITY_CLASS_SIZE = 85;
  localparam int TERM_INPUT_SIZE = 220;
  localparam int TERM_ACTIVITY_SIZE = 220;

  // LANES = 1
  localparam int ADDER_UNITS_1 = 2;
  localparam int RECORDS_1 = 4;
  localparam int OWN_OFFSET_1 = 80;
  localparam int SOURCES_1 = 118;
  localparam int CLOCKS_1 = 23;
  localparam int STORES_1 = 98;
  localparam int INPUTS_1 = 125;
  localparam int ACTIVITIES_1 = 85;
  localparam int TERMS_1 = 220;
  localparam int CLOCK_PHASE_1 [CLOCK_PHASE_SIZE] = '{
    0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 14, 15, 16,
    17, 18, 19, 20, 21, 22, 23
  };
  localparam int STORE_SOURCE_1 [STORE_SOURCE_SIZE] = '{
    8,  // 0: ray a copy 1
    20,  // 1: ray a copy 2
    21,  // 2: ray a copy 3
    3,  // 3: ray dir_x copy 1
    23,  // 4: ray dir_x copy 2
    4,  // 5: ray dir_y copy 1
    25,  // 6: ray dir_y copy 2
    5,  // 7: ray dir_z copy 1
    27,  // 8: ray dir_z copy 2
    0,  // 9: ray org_x copy 1
    2,  // 10: ray org_z copy 1
    7,  // 11: ray t_max copy 1
    31,  // 12: ray t_max copy 2
    32,  // 13: ray t_max copy 3
    33,  // 14: ray t_max copy 4
    6,  // 15: ray t_min copy 1
    35,  // 16: ray t_min copy 2
    36,  // 17: ray t_min copy 3
    37,  // 18: ray t_min copy 4
    10,  // 19: primitive a center_y copy 0
    11,  // 20: primitive a center_z copy 0
    13,  // 21: primitive a normal_x copy 0
    14,  // 22: primitive a normal_y copy 0
    15,  // 23: primitive a normal_z copy 0
    43,  // 24: primitive a normal_z copy 1
    12,  // 25: primitive a radius copy 0
    45,  // 26: primitive a radius copy 1
    46,  // 27: primitive a radius copy 2
    47,  // 28: primitive a radius copy 3
    9,  // 29: primitive b center_x copy 0
    11,  // 30: primitive b center_z copy 0
    13,  // 31: primitive b normal_x copy 0
    14,  // 32: primitive b normal_y copy 0
    15,  // 33: primitive b normal_z copy 0
    12,  // 34: primitive b radius copy 0
    54,  // 35: primitive b radius copy 1
    55,  // 36: primitive b radius copy 2
    56,  // 37: primitive b radius copy 3
    17,  // 38: add0 result of cycle 0 (a) copy 0
    58,  // 39: add0 result of cycle 0 (a) copy 1
    17,  // 40: add0 result of cycle 15 (a) copy 0
    17,  // 41: add0 result of cycle 29 (a) copy 0
    17,  // 42: add0 result of cycle 46 (a) copy 0
    17,  // 43: add0 result of cycle 6 (a) copy 0
    63,  // 44: add0 result of cycle 6 (a) copy 1
    17,  // 45: add0 result of cycle 8 (a) copy 0
    18,  // 46: add1 result of cycle 1 (a) copy 0
    66,  // 47: add1 result of cycle 1 (a) copy 1
    18,  // 48: add1 result of cycle 12 (a) copy 0
    68,  // 49: add1 result of cycle 12 (a) copy 1
    69,  // 50: add1 result of cycle 12 (a) copy 2
    18,  // 51: add1 result of cycle 26 (a) copy 0
    18,  // 52: add1 result of cycle 53 (a) copy 0
    18,  // 53: add1 result of cycle 67 (a) copy 0
    19,  // 54: div0 result of cycle 15 (a) copy 0
    74,  // 55: div0 result of cycle 15 (a) copy 1
    19,  // 56: div0 result of cycle 32 (a) copy 0
    76,  // 57: div0 result of cycle 32 (a) copy 1
    19,  // 58: div0 result of cycle 65 (a) copy 0
    19,  // 59: div0 result of cycle 70 (a) copy 0
    16,  // 60: mul0 result of cycle 12 (a) copy 0
    80,  // 61: mul0 result of cycle 12 (a) copy 1
    16,  // 62: mul0 result of cycle 3 (a) copy 0
    16,  // 63: mul0 result of cycle 43 (a) copy 0
    16,  // 64: mul0 result of cycle 44 (a) copy 0
    16,  // 65: mul0 result of cycle 46 (a) copy 0
    16,  // 66: mul0 result of cycle 5 (a) copy 0
    16,  // 67: mul0 result of cycle 59 (a) copy 0
    17,  // 68: add0 result of cycle 1 (b) copy 0
    88,  // 69: add0 result of cycle 1 (b) copy 1
    17,  // 70: add0 result of cycle 13 (b) copy 0
    90,  // 71: add0 result of cycle 13 (b) copy 1
    91,  // 72: add0 result of cycle 13 (b) copy 2
    17,  // 73: add0 result of cycle 16 (b) copy 0
    17,  // 74: add0 result of cycle 3 (b) copy 0
    94,  // 75: add0 result of cycle 3 (b) copy 1
    17,  // 76: add0 result of cycle 44 (b) copy 0
    17,  // 77: add0 result of cycle 65 (b) copy 0
    17,  // 78: add0 result of cycle 7 (b) copy 0
    98,  // 79: add0 result of cycle 7 (b) copy 1
    18,  // 80: add1 result of cycle 13 (b) copy 0
    18,  // 81: add1 result of cycle 28 (b) copy 0
    18,  // 82: add1 result of cycle 51 (b) copy 0
    18,  // 83: add1 result of cycle 57 (b) copy 0
    19,  // 84: div0 result of cycle 16 (b) copy 0
    104,  // 85: div0 result of cycle 16 (b) copy 1
    19,  // 86: div0 result of cycle 31 (b) copy 0
    106,  // 87: div0 result of cycle 31 (b) copy 1
    19,  // 88: div0 result of cycle 68 (b) copy 0
    16,  // 89: mul0 result of cycle 13 (b) copy 0
    109,  // 90: mul0 result of cycle 13 (b) copy 1
    16,  // 91: mul0 result of cycle 24 (b) copy 0
    16,  // 92: mul0 result of cycle 4 (b) copy 0
    16,  // 93: mul0 result of cycle 41 (b) copy 0
    16,  // 94: mul0 result of cycle 42 (b) copy 0
    16,  // 95: mul0 result of cycle 45 (b) copy 0
    16,  // 96: mul0 result of cycle 62 (b) copy 0
    16,  // 97: mul0 result of cycle 7 (b) copy 0
    0,  // 98: unused
    0,  // 99: unused
    0,  // 100: unused
    0,  // 101: unused
    0,  // 102: unused
    0,  // 103: unused
    0,  // 104: unused
    0,  // 105: unused
    0,  // 106: unused
    0,  // 107: unused
    0,  // 108: unused
    0,  // 109: unused
    0,  // 110: unused
    0,  // 111: unused
    0,  // 112: unused
    0,  // 113: unused
    0,  // 114: unused
    0,  // 115: unused
    0,  // 116: unused
    0,  // 117: unused
    0,  // 118: unused
    0,  // 119: unused
    0,  // 120: unused
    0,  // 121: unused
    0,  // 122: unused
    0,  // 123: unused
    0,  // 124: unused
    0,  // 125: unused
    0,  // 126: unused
    0,  // 127: unused
    0,  // 128: unused
    0,  // 129: unused
    0,  // 130: unused
    0   // 131: unused
  };
  localparam int STORE_CLOCK_1 [STORE_CLOCK_SIZE] = '{
    2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2,
    2, 2, 2, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1,
    1, 1, 1, 1, 1, 1, 3, 3, 17, 8, 1, 9, 9, 11, 4, 4,
    14, 14, 14, 5, 8, 21, 22, 22, 15, 15, 1, 6, 14, 14, 6, 21,
    22, 1, 8, 13, 4, 4, 15, 15, 15, 18, 6, 6, 22, 19, 10, 10,
    15, 7, 6, 12, 0, 0, 14, 14, 4, 15, 15, 3, 7, 19, 20, 0,
    16, 10, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
    0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
    0, 0, 0, 0
  };
  localparam int INPUT_PORT_1 [INPUT_PORT_SIZE] = '{
    0,  // 0: mul0 a <= add0 output
    0,  // 1: mul0 a <= add1 output
    0,  // 2: mul0 a <= div0 output
    0,  // 3: mul0 a <= ray a copy 3
    0,  // 4: mul0 a <= ray dir_x copy 1
    0,  // 5: mul0 a <= ray dir_y copy 1
    0,  // 6: mul0 a <= ray dir_z copy 1
    0,  // 7: mul0 a <= primitive a radius copy 0
    0,  // 8: mul0 a <= primitive b radius copy 0
    0,  // 9: mul0 a <= neg add0 result of cycle 0 (a) copy 0
    0,  // 10: mul0 a <= add0 result of cycle 29 (a) copy 0
    0,  // 11: mul0 a <= add0 result of cycle 46 (a) copy 0
    0,  // 12: mul0 a <= neg add0 result of cycle 6 (a) copy 0
    0,  // 13: mul0 a <= add1 result of cycle 1 (a) copy 0
    0,  // 14: mul0 a <= neg add1 result of cycle 1 (a) copy 0
    0,  // 15: mul0 a <= neg add1 result of cycle 12 (a) copy 1
    0,  // 16: mul0 a <= add1 result of cycle 26 (a) copy 0
    0,  // 17: mul0 a <= div0 result of cycle 15 (a) copy 0
    0,  // 18: mul0 a <= div0 result of cycle 32 (a) copy 0
    0,  // 19: mul0 a <= neg add0 result of cycle 1 (b) copy 0
    0,  // 20: mul0 a <= neg add0 result of cycle 13 (b) copy 1
    0,  // 21: mul0 a <= add0 result of cycle 3 (b) copy 0
    0,  // 22: mul0 a <= neg add0 result of cycle 3 (b) copy 0
    0,  // 23: mul0 a <= add0 result of cycle 44 (b) copy 0
    0,  // 24: mul0 a <= neg add0 result of cycle 7 (b) copy 0
    0,  // 25: mul0 a <= add1 result of cycle 28 (b) copy 0
    0,  // 26: mul0 a <= div0 result of cycle 16 (b) copy 0
    0,  // 27: mul0 a <= div0 result of cycle 31 (b) copy 0
    1,  // 28: mul0 b <= add0 output
    1,  // 29: mul0 b <= add1 output
    1,  // 30: mul0 b <= ray dir_x copy 1
    1,  // 31: mul0 b <= ray dir_x copy 2
    1,  // 32: mul0 b <= ray dir_y copy 1
    1,  // 33: mul0 b <= ray dir_y copy 2
    1,  // 34: mul0 b <= ray dir_z copy 1
    1,  // 35: mul0 b <= ray dir_z copy 2
    1,  // 36: mul0 b <= primitive a normal_x copy 0
    1,  // 37: mul0 b <= primitive a normal_y copy 0
    1,  // 38: mul0 b <= primitive a normal_z copy 0
    1,  // 39: mul0 b <= primitive a normal_z copy 1
    1,  // 40: mul0 b <= primitive a radius copy 0
    1,  // 41: mul0 b <= primitive b normal_x copy 0
    1,  // 42: mul0 b <= primitive b normal_y copy 0
    1,  // 43: mul0 b <= primitive b normal_z copy 0
    1,  // 44: mul0 b <= primitive b radius copy 0
    1,  // 45: mul0 b <= add0 result of cycle 29 (a) copy 0
    1,  // 46: mul0 b <= add0 result of cycle 46 (a) copy 0
    1,  // 47: mul0 b <= add1 result of cycle 26 (a) copy 0
    1,  // 48: mul0 b <= div0 result of cycle 15 (a) copy 1
    1,  // 49: mul0 b <= add0 result of cycle 44 (b) copy 0
    1,  // 50: mul0 b <= add1 result of cycle 28 (b) copy 0
    1,  // 51: mul0 b <= div0 result of cycle 16 (b) copy 1
    2,  // 52: add0 a <= ray org_x
    2,  // 53: add0 a <= ray org_y
    2,  // 54: add0 a <= mul0 output
    2,  // 55: add0 a <= add0 output
    2,  // 56: add0 a <= add1 output
    2,  // 57: add0 a <= ray org_x copy 1
    2,  // 58: add0 a <= ray org_z copy 1
    2,  // 59: add0 a <= add0 result of cycle 0 (a) copy 1
    2,  // 60: add0 a <= add0 result of cycle 6 (a) copy 1
    2,  // 61: add0 a <= add1 result of cycle 1 (a) copy 1
    2,  // 62: add0 a <= mul0 result of cycle 3 (a) copy 0
    2,  // 63: add0 a <= neg add0 result of cycle 13 (b) copy 2
    2,  // 64: add0 a <= add0 result of cycle 7 (b) copy 1
    2,  // 65: add0 a <= add1 result of cycle 13 (b) copy 0
    2,  // 66: add0 a <= add1 result of cycle 57 (b) copy 0
    3,  // 67: add0 b <= beat center_x
    3,  // 68: add0 b <= beat center_y
    3,  // 69: add0 b <= mul0 output
    3,  // 70: add0 b <= div0 output
    3,  // 71: add0 b <= primitive a center_z copy 0
    3,  // 72: add0 b <= primitive b center_x copy 0
    3,  // 73: add0 b <= primitive b center_z copy 0
    3,  // 74: add0 b <= mul0 result of cycle 46 (a) copy 0
    3,  // 75: add0 b <= mul0 result of cycle 24 (b) copy 0
    3,  // 76: add0 b <= mul0 result of cycle 4 (b) copy 0
    3,  // 77: add0 b <= mul0 result of cycle 62 (b) copy 0
    3,  // 78: add0 b <= mul0 result of cycle 7 (b) copy 0
    4,  // 79: add1 a <= ray org_y
    4,  // 80: add1 a <= mul0 output
    4,  // 81: add1 a <= add0 result of cycle 6 (a) copy 1
    4,  // 82: add1 a <= add0 result of cycle 8 (a) copy 0
    4,  // 83: add1 a <= add1 result of cycle 1 (a) copy 0
    4,  // 84: add1 a <= neg add1 result of cycle 12 (a) copy 2
    4,  // 85: add1 a <= mul0 result of cycle 12 (a) copy 1
    4,  // 86: add1 a <= mul0 result of cycle 3 (a) copy 0
    4,  // 87: add1 a <= mul0 result of cycle 43 (a) copy 0
    4,  // 88: add1 a <= mul0 result of cycle 59 (a) copy 0
    4,  // 89: add1 a <= add0 result of cycle 1 (b) copy 0
    4,  // 90: add1 a <= add0 result of cycle 1 (b) copy 1
    4,  // 91: add1 a <= add0 result of cycle 16 (b) copy 0
    4,  // 92: add1 a <= add0 result of cycle 3 (b) copy 1
    4,  // 93: add1 a <= add0 result of cycle 7 (b) copy 1
    4,  // 94: add1 a <= mul0 result of cycle 13 (b) copy 1
    4,  // 95: add1 a <= mul0 result of cycle 45 (b) copy 0
    5,  // 96: add1 b <= mul0 output
    5,  // 97: add1 b <= add0 output
    5,  // 98: add1 b <= add1 output
    5,  // 99: add1 b <= div0 output
    5,  // 100: add1 b <= primitive a center_y copy 0
    5,  // 101: add1 b <= add1 result of cycle 53 (a) copy 0
    5,  // 102: add1 b <= mul0 result of cycle 44 (a) copy 0
    5,  // 103: add1 b <= mul0 result of cycle 5 (a) copy 0
    5,  // 104: add1 b <= add1 result of cycle 51 (b) copy 0
    5,  // 105: add1 b <= mul0 result of cycle 24 (b) copy 0
    5,  // 106: add1 b <= mul0 result of cycle 4 (b) copy 0
    5,  // 107: add1 b <= mul0 result of cycle 41 (b) copy 0
    5,  // 108: add1 b <= mul0 result of cycle 42 (b) copy 0
    6,  // 109: div0 a <= mul0 output
    6,  // 110: div0 a <= add0 output
    6,  // 111: div0 a <= neg add0 output
    6,  // 112: div0 a <= add1 output
    6,  // 113: div0 a <= neg add1 output
    6,  // 114: div0 a <= add0 result of cycle 65 (b) copy 0
    7,  // 115: div0 b <= add0 output
    7,  // 116: div0 b <= ray a copy 1
    7,  // 117: div0 b <= ray a copy 3
    7,  // 118: div0 b <= add0 result of cycle 15 (a) copy 0
    7,  // 119: div0 b <= add1 result of cycle 67 (a) copy 0
    8,  // 120: add0 subtract <= one
    8,  // 121: add0 subtract <= sign of operand a
    9,  // 122: add1 subtract <= one
    9,  // 123: add1 subtract <= sign of operand a
    10,  // 124: div square root
    0,  // 125: unused
    0,  // 126: unused
    0,  // 127: unused
    0,  // 128: unused
    0,  // 129: unused
    0,  // 130: unused
    0,  // 131: unused
    0,  // 132: unused
    0,  // 133: unused
    0,  // 134: unused
    0,  // 135: unused
    0,  // 136: unused
    0,  // 137: unused
    0,  // 138: unused
    0,  // 139: unused
    0,  // 140: unused
    0,  // 141: unused
    0,  // 142: unused
    0,  // 143: unused
    0,  // 144: unused
    0,  // 145: unused
    0,  // 146: unused
    0,  // 147: unused
    0,  // 148: unused
    0,  // 149: unused
    0,  // 150: unused
    0   // 151: unused
  };
  localparam int INPUT_SOURCE_1 [INPUT_SOURCE_SIZE] = '{
    17, 18, 19, 22, 23, 25, 27, 45, 54, 58, 61, 62, 63, 66, 66, 69,
    71, 74, 76, 88, 91, 94, 94, 96, 98, 101, 104, 106, 17, 18, 23, 24,
    25, 26, 27, 28, 41, 42, 43, 44, 45, 51, 52, 53, 54, 61, 62, 71,
    75, 96, 101, 105, 0, 1, 16, 17, 18, 29, 30, 59, 64, 67, 82, 92,
    99, 100, 103, 9, 10, 16, 19, 40, 49, 50, 85, 111, 112, 116, 117, 1,
    16, 64, 65, 66, 70, 81, 82, 83, 87, 88, 89, 93, 95, 99, 110, 115,
    16, 17, 18, 19, 39, 72, 84, 86, 102, 111, 112, 113, 114, 16, 17, 17,
    18, 18, 97, 17, 20, 22, 60, 73, 0, 1, 0, 1, 0, 0, 0, 0,
    0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
    0, 0, 0, 0, 0, 0, 0, 0
  };
  localparam int INPUT_NEG_1 [INPUT_NEG_SIZE] = '{
    0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 0, 0, 1, 0, 1, 1,
    0, 0, 0, 1, 1, 0, 1, 0, 1, 0, 0, 0, 0, 0, 0, 0,
    0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
    0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1,
    0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
    0, 0, 0, 0, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
    0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1,
    0, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
    0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
    0, 0, 0, 0, 0, 0, 0, 0
  };
  localparam int ACTIVITY_OFFSET_1 [ACTIVITY_OFFSET_SIZE] = '{
    0,  // 0: cycle 0, primitive a, any kind
    1,  // 1: cycle 1, primitive a, any kind
    1,  // 2: cycle 1, primitive b, any kind
    3,  // 3: cycle 3, primitive a, sphere
    3,  // 4: cycle 3, primitive a, disk
    3,  // 5: cycle 3, primitive b, any kind
    4,  // 6: cycle 4, primitive b, sphere
    4,  // 7: cycle 4, primitive b, disk
    5,  // 8: cycle 5, primitive a, sphere
    5,  // 9: cycle 5, primitive a, disk
    6,  // 10: cycle 6, primitive a, any kind
    7,  // 11: cycle 7, primitive b, any kind
    7,  // 12: cycle 7, primitive b, sphere
    7,  // 13: cycle 7, primitive b, disk
    8,  // 14: cycle 8, primitive a, sphere
    9,  // 15: cycle 9, primitive a, sphere
    9,  // 16: cycle 9, primitive a, disk
    10,  // 17: cycle 10, primitive b, sphere
    10,  // 18: cycle 10, primitive b, disk
    12,  // 19: cycle 12, primitive a, sphere
    12,  // 20: cycle 12, primitive a, disk
    13,  // 21: cycle 13, primitive b, sphere
    13,  // 22: cycle 13, primitive b, disk
    15,  // 23: cycle 15, primitive a, sphere
    15,  // 24: cycle 15, primitive a, disk
    16,  // 25: cycle 16, primitive b, sphere
    16,  // 26: cycle 16, primitive b, disk
    23,  // 27: cycle 23, primitive a, sphere
    23,  // 28: cycle 23, primitive a, disk
    24,  // 29: cycle 24, primitive b, sphere
    24,  // 30: cycle 24, primitive b, disk
    25,  // 31: cycle 25, primitive b, sphere
    25,  // 32: cycle 25, primitive b, disk
    26,  // 33: cycle 26, primitive a, sphere
    26,  // 34: cycle 26, primitive a, disk
    28,  // 35: cycle 28, primitive b, sphere
    28,  // 36: cycle 28, primitive b, disk
    29,  // 37: cycle 29, primitive a, sphere
    29,  // 38: cycle 29, primitive a, disk
    31,  // 39: cycle 31, primitive b, disk
    32,  // 40: cycle 32, primitive a, disk
    39,  // 41: cycle 39, primitive b, sphere
    39,  // 42: cycle 39, primitive b, disk
    40,  // 43: cycle 40, primitive a, sphere
    40,  // 44: cycle 40, primitive a, disk
    41,  // 45: cycle 41, primitive b, sphere
    41,  // 46: cycle 41, primitive b, disk
    42,  // 47: cycle 42, primitive b, sphere
    42,  // 48: cycle 42, primitive b, disk
    43,  // 49: cycle 43, primitive a, sphere
    43,  // 50: cycle 43, primitive a, disk
    44,  // 51: cycle 44, primitive a, sphere
    44,  // 52: cycle 44, primitive a, disk
    44,  // 53: cycle 44, primitive b, disk
    45,  // 54: cycle 45, primitive b, sphere
    45,  // 55: cycle 45, primitive b, disk
    46,  // 56: cycle 46, primitive a, sphere
    46,  // 57: cycle 46, primitive a, disk
    47,  // 58: cycle 47, primitive a, sphere
    48,  // 59: cycle 48, primitive b, sphere
    50,  // 60: cycle 50, primitive a, sphere
    51,  // 61: cycle 51, primitive b, sphere
    51,  // 62: cycle 51, primitive b, disk
    53,  // 63: cycle 53, primitive a, sphere
    54,  // 64: cycle 54, primitive b, sphere
    54,  // 65: cycle 54, primitive b, disk
    56,  // 66: cycle 56, primitive a, sphere
    56,  // 67: cycle 56, primitive a, disk
    57,  // 68: cycle 57, primitive b, sphere
    57,  // 69: cycle 57, primitive b, disk
    59,  // 70: cycle 59, primitive a, sphere
    59,  // 71: cycle 59, primitive a, disk
    62,  // 72: cycle 62, primitive a, disk
    62,  // 73: cycle 62, primitive b, sphere
    62,  // 74: cycle 62, primitive b, disk
    65,  // 75: cycle 65, primitive a, disk
    65,  // 76: cycle 65, primitive b, sphere
    66,  // 77: cycle 66, primitive b, disk
    67,  // 78: cycle 67, primitive a, sphere
    68,  // 79: cycle 68, primitive a, sphere
    68,  // 80: cycle 68, primitive b, sphere
    69,  // 81: cycle 69, primitive b, sphere
    69,  // 82: cycle 69, primitive b, disk
    70,  // 83: cycle 70, primitive a, sphere
    71   // 84: cycle 71, primitive a, sphere
  };
  localparam int ACTIVITY_PRIM_1 [ACTIVITY_PRIM_SIZE] = '{
    0, 0, 1, 0, 0, 1, 1, 1, 0, 0, 0, 1, 1, 1, 0, 0,
    0, 1, 1, 0, 0, 1, 1, 0, 0, 1, 1, 0, 0, 1, 1, 1,
    1, 0, 0, 1, 1, 0, 0, 1, 0, 1, 1, 0, 0, 1, 1, 1,
    1, 0, 0, 0, 0, 1, 1, 1, 0, 0, 0, 1, 0, 1, 1, 0,
    1, 1, 0, 0, 1, 1, 0, 0, 0, 1, 1, 0, 1, 1, 0, 0,
    1, 1, 1, 0, 0
  };
  localparam int ACTIVITY_CLASS_1 [ACTIVITY_CLASS_SIZE] = '{
    0, 0, 0, 1, 2, 0, 1, 2, 1, 2, 0, 0, 1, 2, 1, 1,
    2, 1, 2, 1, 2, 1, 2, 1, 2, 1, 2, 1, 2, 1, 2, 1,
    2, 1, 2, 1, 2, 1, 2, 2, 2, 1, 2, 1, 2, 1, 2, 1,
    2, 1, 2, 1, 2, 2, 1, 2, 1, 2, 1, 1, 1, 1, 2, 1,
    1, 2, 1, 2, 1, 2, 1, 2, 2, 1, 2, 2, 1, 2, 1, 1,
    1, 1, 2, 1, 1
  };
  localparam int TERM_INPUT_1 [TERM_INPUT_SIZE] = '{
    0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 2, 2, 2, 2, 3,
    3, 4, 4, 5, 5, 6, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15,
    16, 17, 17, 18, 18, 19, 20, 21, 22, 23, 24, 25, 26, 26, 27, 27,
    28, 28, 29, 29, 29, 29, 29, 29, 29, 30, 30, 30, 30, 31, 31, 32,
    32, 32, 32, 33, 33, 34, 34, 35, 35, 35, 35, 36, 36, 37, 37, 38,
    39, 40, 41, 41, 42, 42, 43, 43, 44, 45, 46, 47, 48, 49, 50, 51,
    52, 53, 54, 54, 54, 55, 55, 56, 56, 56, 57, 58, 58, 59, 59, 60,
    61, 62, 63, 64, 65, 66, 67, 68, 69, 69, 69, 69, 69, 69, 69, 69,
    69, 69, 70, 71, 72, 73, 74, 74, 75, 76, 77, 78, 79, 80, 80, 80,
    80, 80, 81, 82, 83, 84, 85, 86, 87, 88, 89, 90, 91, 92, 92, 93,
    94, 95, 96, 96, 96, 96, 96, 96, 96, 96, 96, 97, 98, 98, 99, 100,
    101, 102, 103, 104, 105, 106, 107, 108, 109, 109, 110, 110, 110, 111, 112, 112,
    112, 112, 113, 114, 115, 115, 116, 116, 117, 117, 118, 119, 120, 120, 120, 120,
    120, 121, 122, 122, 122, 122, 122, 123, 124, 124, 124, 124
  };
  localparam int TERM_ACTIVITY_1 [TERM_ACTIVITY_SIZE] = '{
    3, 6, 15, 17, 56, 57, 47, 54, 55, 65, 71, 27, 29, 42, 44, 64,
    66, 4, 18, 7, 16, 20, 30, 19, 21, 28, 49, 67, 34, 8, 9, 70,
    51, 33, 43, 50, 52, 13, 73, 12, 22, 74, 32, 45, 31, 41, 46, 48,
    56, 57, 47, 54, 55, 64, 65, 66, 71, 3, 12, 29, 33, 42, 50, 6,
    8, 27, 31, 44, 48, 15, 17, 41, 43, 46, 52, 4, 28, 9, 16, 20,
    34, 19, 18, 22, 7, 13, 30, 32, 21, 49, 67, 51, 70, 74, 45, 73,
    0, 2, 17, 26, 71, 21, 72, 24, 38, 60, 5, 10, 11, 37, 57, 49,
    50, 14, 76, 53, 36, 77, 0, 2, 14, 21, 24, 37, 38, 49, 50, 53,
    57, 72, 76, 10, 5, 11, 60, 71, 36, 17, 77, 26, 1, 22, 34, 54,
    59, 76, 67, 19, 33, 78, 63, 20, 58, 79, 35, 62, 36, 41, 48, 47,
    61, 69, 19, 20, 33, 35, 36, 47, 48, 58, 69, 63, 59, 61, 78, 1,
    79, 67, 34, 76, 41, 22, 54, 62, 68, 70, 40, 75, 82, 25, 39, 80,
    83, 84, 23, 81, 39, 80, 23, 25, 81, 83, 40, 84, 0, 2, 5, 10,
    11, 76, 1, 61, 63, 76, 79, 78, 68, 70, 75, 82
  };
  localparam int FINISH_OFFSET_1 [2] = '{
    79, 77
  };
  localparam int FINISH_T1_1 [2] = '{
    19, 108
  };
  localparam int FINISH_T2_1 [2] = '{
    79, 19
  };
  localparam int FINISH_T_1 [2] = '{
    77, 107
  };
  localparam int FINISH_DIST_1 [2] = '{
    78, 19
  };
  localparam int FINISH_RADIUS_1 [2] = '{
    48, 57
  };
  localparam int FINISH_T_MIN_1 [2] = '{
    38, 38
  };
  localparam int FINISH_T_MAX_1 [2] = '{
    34, 34
  };
  localparam int DELTA_ADDER_1 [2] = '{
    1, 1
  };
  localparam int DELTA_PHASE_1 [2] = '{
    8, 6
  };
  localparam int FLAG_COPIES_1 [2] = '{
    1, 1
  };
  localparam int RESULT_COPIES_1 [2] = '{
    1, 1
  };

  // LANES = 2
  localparam int ADDER_UNITS_2 = 3;
  localparam int RECORDS_2 = 7;
  localparam int OWN_OFFSET_2 = 79;
  localparam int SOURCES_2 = 152;
  localparam int CLOCKS_2 = 12;
  localparam int STORES_2 = 130;
  localparam int INPUTS_2 = 149;
  localparam int ACTIVITIES_2 = 74;
  localparam int TERMS_2 = 220;
  localparam int CLOCK_PHASE_2 [CLOCK_PHASE_SIZE] = '{
    0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 0, 0, 0, 0,
    0, 0, 0, 0, 0, 0, 0
  };
  localparam int STORE_SOURCE_2 [STORE_SOURCE_SIZE] = '{
    8,  // 0: ray a copy 1
    22,  // 1: ray a copy 2
    23,  // 2: ray a copy 3
    24,  // 3: ray a copy 4
    25,  // 4: ray a copy 5
    26,  // 5: ray a copy 6
    3,  // 6: ray dir_x copy 1
    28,  // 7: ray dir_x copy 2
    29,  // 8: ray dir_x copy 3
    4,  // 9: ray dir_y copy 1
    31,  // 10: ray dir_y copy 2
    32,  // 11: ray dir_y copy 3
    5,  // 12: ray dir_z copy 1
    34,  // 13: ray dir_z copy 2
    35,  // 14: ray dir_z copy 3
    2,  // 15: ray org_z copy 1
    7,  // 16: ray t_max copy 1
    38,  // 17: ray t_max copy 2
    39,  // 18: ray t_max copy 3
    40,  // 19: ray t_max copy 4
    41,  // 20: ray t_max copy 5
    42,  // 21: ray t_max copy 6
    43,  // 22: ray t_max copy 7
    6,  // 23: ray t_min copy 1
    45,  // 24: ray t_min copy 2
    46,  // 25: ray t_min copy 3
    47,  // 26: ray t_min copy 4
    48,  // 27: ray t_min copy 5
    49,  // 28: ray t_min copy 6
    50,  // 29: ray t_min copy 7
    11,  // 30: primitive a center_z copy 0
    13,  // 31: primitive a normal_x copy 0
    14,  // 32: primitive a normal_y copy 0
    15,  // 33: primitive a normal_z copy 0
    55,  // 34: primitive a normal_z copy 1
    12,  // 35: primitive a radius copy 0
    57,  // 36: primitive a radius copy 1
    58,  // 37: primitive a radius copy 2
    59,  // 38: primitive a radius copy 3
    60,  // 39: primitive a radius copy 4
    61,  // 40: primitive a radius copy 5
    62,  // 41: primitive a radius copy 6
    11,  // 42: primitive b center_z copy 0
    13,  // 43: primitive b normal_x copy 0
    14,  // 44: primitive b normal_y copy 0
    15,  // 45: primitive b normal_z copy 0
    67,  // 46: primitive b normal_z copy 1
    12,  // 47: primitive b radius copy 0
    69,  // 48: primitive b radius copy 1
    70,  // 49: primitive b radius copy 2
    71,  // 50: primitive b radius copy 3
    72,  // 51: primitive b radius copy 4
    73,  // 52: primitive b radius copy 5
    74,  // 53: primitive b radius copy 6
    18,  // 54: add0 result of cycle 0 (a) copy 0
    76,  // 55: add0 result of cycle 0 (a) copy 1
    77,  // 56: add0 result of cycle 0 (a) copy 2
    18,  // 57: add0 result of cycle 41 (a) copy 0
    18,  // 58: add0 result of cycle 47 (a) copy 0
    19,  // 59: add1 result of cycle 3 (a) copy 0
    81,  // 60: add1 result of cycle 3 (a) copy 1
    82,  // 61: add1 result of cycle 3 (a) copy 2
    19,  // 62: add1 result of cycle 44 (a) copy 0
    19,  // 63: add1 result of cycle 6 (a) copy 0
    85,  // 64: add1 result of cycle 6 (a) copy 1
    19,  // 65: add1 result of cycle 62 (a) copy 0
    19,  // 66: add1 result of cycle 9 (a) copy 0
    88,  // 67: add1 result of cycle 9 (a) copy 1
    89,  // 68: add1 result of cycle 9 (a) copy 2
    90,  // 69: add1 result of cycle 9 (a) copy 3
    91,  // 70: add1 result of cycle 9 (a) copy 4
    20,  // 71: add2 result of cycle 0 (a) copy 0
    93,  // 72: add2 result of cycle 0 (a) copy 1
    94,  // 73: add2 result of cycle 0 (a) copy 2
    20,  // 74: add2 result of cycle 23 (a) copy 0
    20,  // 75: add2 result of cycle 53 (a) copy 0
    21,  // 76: div0 result of cycle 12 (a) copy 0
    98,  // 77: div0 result of cycle 12 (a) copy 1
    21,  // 78: div0 result of cycle 26 (a) copy 0
    100,  // 79: div0 result of cycle 26 (a) copy 1
    101,  // 80: div0 result of cycle 26 (a) copy 2
    102,  // 81: div0 result of cycle 26 (a) copy 3
    21,  // 82: div0 result of cycle 65 (a) copy 0
    16,  // 83: mul0 result of cycle 35 (a) copy 0
    16,  // 84: mul0 result of cycle 41 (a) copy 0
    17,  // 85: mul1 result of cycle 10 (a) copy 0
    107,  // 86: mul1 result of cycle 10 (a) copy 1
    108,  // 87: mul1 result of cycle 10 (a) copy 2
    17,  // 88: mul1 result of cycle 20 (a) copy 0
    17,  // 89: mul1 result of cycle 50 (a) copy 0
    17,  // 90: mul1 result of cycle 6 (a) copy 0
    18,  // 91: add0 result of cycle 1 (b) copy 0
    113,  // 92: add0 result of cycle 1 (b) copy 1
    114,  // 93: add0 result of cycle 1 (b) copy 2
    18,  // 94: add0 result of cycle 39 (b) copy 0
    18,  // 95: add0 result of cycle 54 (b) copy 0
    18,  // 96: add0 result of cycle 7 (b) copy 0
    118,  // 97: add0 result of cycle 7 (b) copy 1
    19,  // 98: add1 result of cycle 1 (b) copy 0
    120,  // 99: add1 result of cycle 1 (b) copy 1
    121,  // 100: add1 result of cycle 1 (b) copy 2
    19,  // 101: add1 result of cycle 10 (b) copy 0
    123,  // 102: add1 result of cycle 10 (b) copy 1
    124,  // 103: add1 result of cycle 10 (b) copy 2
    125,  // 104: add1 result of cycle 10 (b) copy 3
    126,  // 105: add1 result of cycle 10 (b) copy 4
    19,  // 106: add1 result of cycle 24 (b) copy 0
    19,  // 107: add1 result of cycle 40 (b) copy 0
    19,  // 108: add1 result of cycle 65 (b) copy 0
    20,  // 109: add2 result of cycle 4 (b) copy 0
    131,  // 110: add2 result of cycle 4 (b) copy 1
    132,  // 111: add2 result of cycle 4 (b) copy 2
    20,  // 112: add2 result of cycle 46 (b) copy 0
    20,  // 113: add2 result of cycle 57 (b) copy 0
    21,  // 114: div0 result of cycle 13 (b) copy 0
    136,  // 115: div0 result of cycle 13 (b) copy 1
    21,  // 116: div0 result of cycle 28 (b) copy 0
    138,  // 117: div0 result of cycle 28 (b) copy 1
    139,  // 118: div0 result of cycle 28 (b) copy 2
    140,  // 119: div0 result of cycle 28 (b) copy 3
    21,  // 120: div0 result of cycle 68 (b) copy 0
    16,  // 121: mul0 result of cycle 22 (b) copy 0
    16,  // 122: mul0 result of cycle 36 (b) copy 0
    16,  // 123: mul0 result of cycle 45 (b) copy 0
    16,  // 124: mul0 result of cycle 7 (b) copy 0
    17,  // 125: mul1 result of cycle 12 (b) copy 0
    147,  // 126: mul1 result of cycle 12 (b) copy 1
    148,  // 127: mul1 result of cycle 12 (b) copy 2
    17,  // 128: mul1 result of cycle 37 (b) copy 0
    17,  // 129: mul1 result of cycle 43 (b) copy 0
    0,  // 130: unused
    0   // 131: unused
  };
  localparam int STORE_CLOCK_2 [STORE_CLOCK_SIZE] = '{
    2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2,
    2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 0, 0,
    0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 1,
    1, 1, 1, 1, 1, 1, 3, 3, 3, 8, 2, 6, 6, 6, 11, 9,
    9, 5, 0, 0, 0, 0, 0, 3, 3, 3, 2, 8, 8, 8, 10, 10,
    10, 10, 1, 2, 8, 1, 1, 1, 11, 5, 9, 4, 4, 4, 6, 9,
    10, 10, 4, 4, 4, 1, 1, 1, 1, 1, 3, 7, 8, 7, 7, 7,
    1, 0, 9, 9, 0, 0, 0, 0, 4, 1, 3, 0, 10, 3, 3, 3,
    4, 10, 0, 0
  };
  localparam int INPUT_PORT_2 [INPUT_PORT_SIZE] = '{
    0,  // 0: mul0 a <= add0 output
    0,  // 1: mul0 a <= neg add1 output
    0,  // 2: mul0 a <= add2 output
    0,  // 3: mul0 a <= div0 output
    0,  // 4: mul0 a <= ray a copy 5
    0,  // 5: mul0 a <= ray dir_x copy 1
    0,  // 6: mul0 a <= ray dir_y copy 1
    0,  // 7: mul0 a <= ray dir_z copy 2
    0,  // 8: mul0 a <= neg add1 result of cycle 3 (a) copy 1
    0,  // 9: mul0 a <= neg add1 result of cycle 9 (a) copy 2
    0,  // 10: mul0 a <= add2 result of cycle 23 (a) copy 0
    0,  // 11: mul0 a <= div0 result of cycle 26 (a) copy 0
    0,  // 12: mul0 a <= add0 result of cycle 39 (b) copy 0
    0,  // 13: mul0 a <= add1 result of cycle 40 (b) copy 0
    0,  // 14: mul0 a <= div0 result of cycle 13 (b) copy 0
    0,  // 15: mul0 a <= div0 result of cycle 13 (b) copy 1
    0,  // 16: mul0 a <= div0 result of cycle 28 (b) copy 0
    1,  // 17: mul0 b <= add0 output
    1,  // 18: mul0 b <= add2 output
    1,  // 19: mul0 b <= ray dir_x copy 2
    1,  // 20: mul0 b <= ray dir_x copy 3
    1,  // 21: mul0 b <= ray dir_y copy 2
    1,  // 22: mul0 b <= ray dir_y copy 3
    1,  // 23: mul0 b <= ray dir_z copy 1
    1,  // 24: mul0 b <= ray dir_z copy 3
    1,  // 25: mul0 b <= primitive a normal_y copy 0
    1,  // 26: mul0 b <= primitive a normal_z copy 1
    1,  // 27: mul0 b <= primitive b normal_x copy 0
    1,  // 28: mul0 b <= primitive b normal_y copy 0
    1,  // 29: mul0 b <= primitive b normal_z copy 1
    1,  // 30: mul0 b <= add2 result of cycle 23 (a) copy 0
    1,  // 31: mul0 b <= div0 result of cycle 12 (a) copy 1
    1,  // 32: mul0 b <= add0 result of cycle 39 (b) copy 0
    1,  // 33: mul0 b <= neg add1 result of cycle 10 (b) copy 2
    1,  // 34: mul0 b <= add1 result of cycle 40 (b) copy 0
    2,  // 35: mul1 a <= add0 output
    2,  // 36: mul1 a <= neg add0 output
    2,  // 37: mul1 a <= add1 output
    2,  // 38: mul1 a <= add2 output
    2,  // 39: mul1 a <= div0 output
    2,  // 40: mul1 a <= ray a copy 4
    2,  // 41: mul1 a <= ray dir_x copy 1
    2,  // 42: mul1 a <= ray dir_y copy 1
    2,  // 43: mul1 a <= ray dir_z copy 2
    2,  // 44: mul1 a <= primitive a radius copy 0
    2,  // 45: mul1 a <= primitive b radius copy 0
    2,  // 46: mul1 a <= neg add0 result of cycle 0 (a) copy 0
    2,  // 47: mul1 a <= add0 result of cycle 41 (a) copy 0
    2,  // 48: mul1 a <= neg add2 result of cycle 0 (a) copy 0
    2,  // 49: mul1 a <= div0 result of cycle 12 (a) copy 1
    2,  // 50: mul1 a <= div0 result of cycle 26 (a) copy 0
    2,  // 51: mul1 a <= add1 result of cycle 24 (b) copy 0
    2,  // 52: mul1 a <= neg add2 result of cycle 4 (b) copy 1
    2,  // 53: mul1 a <= div0 result of cycle 28 (b) copy 0
    3,  // 54: mul1 b <= add0 output
    3,  // 55: mul1 b <= add1 output
    3,  // 56: mul1 b <= add2 output
    3,  // 57: mul1 b <= ray dir_x copy 2
    3,  // 58: mul1 b <= ray dir_y copy 2
    3,  // 59: mul1 b <= ray dir_y copy 3
    3,  // 60: mul1 b <= ray dir_z copy 1
    3,  // 61: mul1 b <= ray dir_z copy 3
    3,  // 62: mul1 b <= primitive a normal_x copy 0
    3,  // 63: mul1 b <= primitive a normal_y copy 0
    3,  // 64: mul1 b <= primitive a normal_z copy 1
    3,  // 65: mul1 b <= primitive a radius copy 0
    3,  // 66: mul1 b <= primitive b normal_x copy 0
    3,  // 67: mul1 b <= primitive b normal_y copy 0
    3,  // 68: mul1 b <= primitive b normal_z copy 1
    3,  // 69: mul1 b <= primitive b radius copy 0
    3,  // 70: mul1 b <= add0 result of cycle 41 (a) copy 0
    3,  // 71: mul1 b <= add1 result of cycle 24 (b) copy 0
    4,  // 72: add0 a <= ray org_x
    4,  // 73: add0 a <= ray org_y
    4,  // 74: add0 a <= mul1 output
    4,  // 75: add0 a <= add0 result of cycle 0 (a) copy 2
    4,  // 76: add0 a <= add1 result of cycle 3 (a) copy 2
    4,  // 77: add0 a <= mul0 result of cycle 35 (a) copy 0
    4,  // 78: add0 a <= mul1 result of cycle 10 (a) copy 2
    4,  // 79: add0 a <= mul1 result of cycle 6 (a) copy 0
    4,  // 80: add0 a <= add0 result of cycle 1 (b) copy 2
    4,  // 81: add0 a <= add1 result of cycle 1 (b) copy 2
    4,  // 82: add0 a <= mul0 result of cycle 45 (b) copy 0
    4,  // 83: add0 a <= mul0 result of cycle 7 (b) copy 0
    5,  // 84: add0 b <= beat center_x
    5,  // 85: add0 b <= beat center_y
    5,  // 86: add0 b <= mul0 output
    5,  // 87: add0 b <= mul1 output
    5,  // 88: add0 b <= add1 output
    5,  // 89: add0 b <= add2 output
    5,  // 90: add0 b <= mul1 result of cycle 10 (a) copy 0
    5,  // 91: add0 b <= mul0 result of cycle 22 (b) copy 0
    5,  // 92: add0 b <= mul1 result of cycle 12 (b) copy 0
    6,  // 93: add1 a <= ray org_y
    6,  // 94: add1 a <= mul1 output
    6,  // 95: add1 a <= add0 output
    6,  // 96: add1 a <= add1 output
    6,  // 97: add1 a <= ray org_z copy 1
    6,  // 98: add1 a <= add1 result of cycle 6 (a) copy 1
    6,  // 99: add1 a <= neg add1 result of cycle 9 (a) copy 4
    6,  // 100: add1 a <= add0 result of cycle 1 (b) copy 1
    6,  // 101: add1 a <= add0 result of cycle 7 (b) copy 1
    6,  // 102: add1 a <= neg add1 result of cycle 10 (b) copy 4
    6,  // 103: add1 a <= add2 result of cycle 4 (b) copy 2
    7,  // 104: add1 b <= beat center_y
    7,  // 105: add1 b <= mul0 output
    7,  // 106: add1 b <= mul1 output
    7,  // 107: add1 b <= div0 output
    7,  // 108: add1 b <= primitive a center_z copy 0
    8,  // 109: add2 a <= ray org_x
    8,  // 110: add2 a <= add0 output
    8,  // 111: add2 a <= add2 output
    8,  // 112: add2 a <= ray org_z copy 1
    8,  // 113: add2 a <= add0 result of cycle 0 (a) copy 2
    8,  // 114: add2 a <= add1 result of cycle 44 (a) copy 0
    8,  // 115: add2 a <= add2 result of cycle 0 (a) copy 1
    8,  // 116: add2 a <= add2 result of cycle 0 (a) copy 2
    8,  // 117: add2 a <= mul0 result of cycle 41 (a) copy 0
    8,  // 118: add2 a <= mul0 result of cycle 45 (b) copy 0
    8,  // 119: add2 a <= mul1 result of cycle 12 (b) copy 2
    8,  // 120: add2 a <= mul1 result of cycle 37 (b) copy 0
    9,  // 121: add2 b <= beat center_x
    9,  // 122: add2 b <= mul0 output
    9,  // 123: add2 b <= mul1 output
    9,  // 124: add2 b <= primitive b center_z copy 0
    9,  // 125: add2 b <= add0 result of cycle 47 (a) copy 0
    9,  // 126: add2 b <= mul1 result of cycle 20 (a) copy 0
    9,  // 127: add2 b <= add2 result of cycle 46 (b) copy 0
    9,  // 128: add2 b <= mul0 result of cycle 36 (b) copy 0
    9,  // 129: add2 b <= mul1 result of cycle 43 (b) copy 0
    10,  // 130: div0 a <= mul0 output
    10,  // 131: div0 a <= neg add1 output
    10,  // 132: div0 a <= add2 output
    10,  // 133: div0 a <= add1 result of cycle 62 (a) copy 0
    10,  // 134: div0 a <= add2 result of cycle 53 (a) copy 0
    10,  // 135: div0 a <= mul1 result of cycle 50 (a) copy 0
    10,  // 136: div0 a <= add0 result of cycle 54 (b) copy 0
    10,  // 137: div0 a <= add1 result of cycle 24 (b) copy 0
    10,  // 138: div0 a <= add1 result of cycle 65 (b) copy 0
    10,  // 139: div0 a <= add2 result of cycle 57 (b) copy 0
    11,  // 140: div0 b <= add1 output
    11,  // 141: div0 b <= add2 output
    11,  // 142: div0 b <= ray a copy 1
    11,  // 143: div0 b <= ray a copy 6
    12,  // 144: add0 subtract <= one
    13,  // 145: add1 subtract <= one
    13,  // 146: add1 subtract <= sign of operand a
    14,  // 147: add2 subtract <= one
    15,  // 148: div square root
    0,  // 149: unused
    0,  // 150: unused
    0   // 151: unused
  };
  localparam int INPUT_SOURCE_2 [INPUT_SOURCE_SIZE] = '{
    18, 19, 20, 21, 26, 28, 31, 35, 82, 90, 96, 100, 116, 129, 136, 137,
    138, 18, 20, 29, 30, 32, 33, 34, 36, 54, 56, 65, 66, 68, 96, 99,
    116, 125, 129, 18, 18, 19, 20, 21, 25, 28, 31, 35, 57, 69, 76, 79,
    93, 99, 100, 128, 132, 138, 18, 19, 20, 29, 32, 33, 34, 36, 53, 54,
    56, 57, 65, 66, 68, 69, 79, 128, 0, 1, 17, 78, 83, 105, 109, 112,
    115, 122, 145, 146, 9, 10, 16, 17, 19, 20, 107, 143, 147, 1, 17, 18,
    19, 37, 86, 92, 114, 119, 127, 133, 10, 16, 17, 21, 52, 0, 18, 20,
    37, 78, 84, 94, 95, 106, 145, 149, 150, 9, 16, 17, 64, 80, 110, 134,
    144, 151, 16, 19, 20, 87, 97, 111, 117, 128, 130, 135, 19, 20, 22, 27,
    0, 0, 1, 0, 0, 0, 0, 0
  };
  localparam int INPUT_NEG_2 [INPUT_NEG_SIZE] = '{
    0, 1, 0, 0, 0, 0, 0, 0, 1, 1, 0, 0, 0, 0, 0, 0,
    0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
    0, 1, 0, 0, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 0,
    1, 0, 0, 0, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
    0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
    0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
    0, 0, 0, 1, 0, 0, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0,
    0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
    0, 0, 0, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
    0, 0, 0, 0, 0, 0, 0, 0
  };
  localparam int ACTIVITY_OFFSET_2 [ACTIVITY_OFFSET_SIZE] = '{
    0,  // 0: cycle 0, primitive a, any kind
    1,  // 1: cycle 1, primitive b, any kind
    3,  // 2: cycle 3, primitive a, any kind
    3,  // 3: cycle 3, primitive a, sphere
    3,  // 4: cycle 3, primitive a, disk
    4,  // 5: cycle 4, primitive b, any kind
    4,  // 6: cycle 4, primitive b, sphere
    4,  // 7: cycle 4, primitive b, disk
    6,  // 8: cycle 6, primitive a, sphere
    6,  // 9: cycle 6, primitive a, disk
    7,  // 10: cycle 7, primitive b, sphere
    7,  // 11: cycle 7, primitive b, disk
    9,  // 12: cycle 9, primitive a, sphere
    10,  // 13: cycle 10, primitive a, sphere
    10,  // 14: cycle 10, primitive a, disk
    10,  // 15: cycle 10, primitive b, sphere
    12,  // 16: cycle 12, primitive a, sphere
    12,  // 17: cycle 12, primitive b, sphere
    12,  // 18: cycle 12, primitive b, disk
    13,  // 19: cycle 13, primitive b, sphere
    20,  // 20: cycle 20, primitive a, sphere
    20,  // 21: cycle 20, primitive a, disk
    21,  // 22: cycle 21, primitive b, sphere
    21,  // 23: cycle 21, primitive b, disk
    22,  // 24: cycle 22, primitive b, sphere
    22,  // 25: cycle 22, primitive b, disk
    23,  // 26: cycle 23, primitive a, sphere
    23,  // 27: cycle 23, primitive a, disk
    24,  // 28: cycle 24, primitive b, sphere
    24,  // 29: cycle 24, primitive b, disk
    25,  // 30: cycle 25, primitive b, disk
    26,  // 31: cycle 26, primitive a, disk
    28,  // 32: cycle 28, primitive b, disk
    32,  // 33: cycle 32, primitive a, sphere
    33,  // 34: cycle 33, primitive b, sphere
    35,  // 35: cycle 35, primitive a, sphere
    35,  // 36: cycle 35, primitive a, disk
    36,  // 37: cycle 36, primitive b, sphere
    36,  // 38: cycle 36, primitive b, disk
    37,  // 39: cycle 37, primitive b, sphere
    37,  // 40: cycle 37, primitive b, disk
    38,  // 41: cycle 38, primitive a, sphere
    38,  // 42: cycle 38, primitive a, disk
    39,  // 43: cycle 39, primitive b, disk
    40,  // 44: cycle 40, primitive b, sphere
    40,  // 45: cycle 40, primitive b, disk
    41,  // 46: cycle 41, primitive a, sphere
    41,  // 47: cycle 41, primitive a, disk
    43,  // 48: cycle 43, primitive b, sphere
    43,  // 49: cycle 43, primitive b, disk
    44,  // 50: cycle 44, primitive a, sphere
    44,  // 51: cycle 44, primitive a, disk
    45,  // 52: cycle 45, primitive b, sphere
    45,  // 53: cycle 45, primitive b, disk
    46,  // 54: cycle 46, primitive b, sphere
    47,  // 55: cycle 47, primitive a, sphere
    50,  // 56: cycle 50, primitive a, sphere
    50,  // 57: cycle 50, primitive a, disk
    51,  // 58: cycle 51, primitive b, sphere
    53,  // 59: cycle 53, primitive a, sphere
    53,  // 60: cycle 53, primitive a, disk
    54,  // 61: cycle 54, primitive a, sphere
    54,  // 62: cycle 54, primitive b, sphere
    54,  // 63: cycle 54, primitive b, disk
    57,  // 64: cycle 57, primitive b, sphere
    57,  // 65: cycle 57, primitive b, disk
    62,  // 66: cycle 62, primitive a, sphere
    65,  // 67: cycle 65, primitive a, sphere
    65,  // 68: cycle 65, primitive b, sphere
    67,  // 69: cycle 67, primitive a, sphere
    67,  // 70: cycle 67, primitive a, disk
    68,  // 71: cycle 68, primitive b, sphere
    70,  // 72: cycle 70, primitive b, sphere
    70,  // 73: cycle 70, primitive b, disk
    0,  // 74: unused
    0,  // 75: unused
    0,  // 76: unused
    0,  // 77: unused
    0,  // 78: unused
    0,  // 79: unused
    0,  // 80: unused
    0,  // 81: unused
    0,  // 82: unused
    0,  // 83: unused
    0   // 84: unused
  };
  localparam int ACTIVITY_PRIM_2 [ACTIVITY_PRIM_SIZE] = '{
    0, 1, 0, 0, 0, 1, 1, 1, 0, 0, 1, 1, 0, 0, 0, 1,
    0, 1, 1, 1, 0, 0, 1, 1, 1, 1, 0, 0, 1, 1, 1, 0,
    1, 0, 1, 0, 0, 1, 1, 1, 1, 0, 0, 1, 1, 1, 0, 0,
    1, 1, 0, 0, 1, 1, 1, 0, 0, 0, 1, 0, 0, 0, 1, 1,
    1, 1, 0, 0, 1, 0, 0, 1, 1, 1, 0, 0, 0, 0, 0, 0,
    0, 0, 0, 0, 0
  };
  localparam int ACTIVITY_CLASS_2 [ACTIVITY_CLASS_SIZE] = '{
    0, 0, 0, 1, 2, 0, 1, 2, 1, 2, 1, 2, 1, 1, 2, 1,
    1, 1, 2, 1, 1, 2, 1, 2, 1, 2, 1, 2, 1, 2, 2, 2,
    2, 1, 1, 1, 2, 1, 2, 1, 2, 1, 2, 2, 1, 2, 1, 2,
    1, 2, 1, 2, 1, 2, 1, 1, 1, 2, 1, 1, 2, 1, 1, 2,
    1, 2, 1, 1, 1, 1, 2, 1, 1, 2, 0, 0, 0, 0, 0, 0,
    0, 0, 0, 0, 0
  };
  localparam int TERM_INPUT_2 [TERM_INPUT_SIZE] = '{
    0, 0, 1, 2, 2, 3, 3, 4, 5, 5, 6, 6, 7, 8, 9, 10,
    11, 11, 12, 13, 14, 15, 15, 16, 17, 17, 17, 17, 18, 18, 19, 20,
    20, 21, 22, 23, 24, 24, 25, 26, 27, 28, 29, 30, 31, 32, 33, 34,
    35, 35, 36, 37, 37, 38, 39, 39, 40, 41, 41, 42, 42, 43, 44, 45,
    46, 47, 48, 49, 50, 51, 52, 53, 54, 54, 54, 55, 55, 56, 56, 57,
    58, 59, 60, 61, 61, 62, 62, 63, 64, 65, 66, 67, 68, 69, 70, 71,
    72, 73, 74, 75, 76, 76, 77, 78, 79, 80, 81, 81, 82, 83, 84, 85,
    86, 86, 86, 86, 86, 87, 87, 88, 89, 90, 91, 92, 93, 94, 94, 94,
    94, 95, 96, 96, 97, 98, 99, 100, 101, 102, 103, 103, 104, 105, 105, 105,
    105, 105, 105, 106, 106, 106, 106, 106, 106, 107, 107, 108, 109, 110, 110, 111,
    111, 112, 113, 114, 115, 116, 117, 118, 119, 120, 121, 122, 122, 122, 122, 122,
    123, 123, 124, 125, 126, 127, 128, 129, 130, 131, 131, 132, 133, 134, 134, 135,
    136, 137, 138, 139, 140, 140, 140, 141, 142, 142, 143, 143, 144, 144, 144, 144,
    145, 145, 146, 146, 147, 147, 147, 147, 148, 148, 148, 148
  };
  localparam int TERM_ACTIVITY_2 [TERM_ACTIVITY_SIZE] = '{
    37, 47, 7, 10, 35, 20, 38, 62, 6, 11, 3, 4, 25, 21, 46, 41,
    36, 42, 53, 63, 24, 39, 52, 40, 3, 6, 37, 47, 35, 62, 20, 36,
    38, 24, 40, 10, 39, 42, 4, 21, 11, 7, 25, 41, 46, 53, 52, 63,
    46, 49, 7, 8, 48, 47, 20, 22, 56, 3, 4, 6, 18, 21, 13, 17,
    14, 57, 9, 35, 36, 39, 23, 40, 46, 49, 56, 6, 48, 3, 47, 22,
    20, 36, 8, 35, 40, 4, 9, 14, 21, 13, 7, 18, 23, 17, 57, 39,
    1, 0, 11, 42, 41, 47, 46, 55, 21, 43, 34, 45, 62, 25, 1, 0,
    11, 43, 45, 46, 47, 41, 42, 55, 62, 21, 34, 25, 1, 8, 9, 10,
    51, 50, 12, 15, 2, 27, 66, 28, 29, 68, 44, 45, 1, 8, 9, 10,
    15, 44, 51, 12, 27, 28, 29, 45, 50, 66, 68, 2, 0, 27, 30, 54,
    65, 5, 33, 60, 26, 42, 59, 63, 58, 48, 0, 26, 27, 30, 42, 65,
    54, 60, 5, 59, 33, 58, 48, 63, 64, 16, 19, 31, 69, 67, 70, 61,
    71, 32, 72, 73, 31, 67, 71, 32, 16, 19, 69, 72, 0, 1, 55, 62,
    1, 2, 66, 68, 0, 5, 58, 59, 61, 64, 70, 73
  };
  localparam int FINISH_OFFSET_2 [2] = '{
    75, 78
  };
  localparam int FINISH_T1_2 [2] = '{
    104, 142
  };
  localparam int FINISH_T2_2 [2] = '{
    21, 21
  };
  localparam int FINISH_T_2 [2] = '{
    103, 141
  };
  localparam int FINISH_DIST_2 [2] = '{
    21, 21
  };
  localparam int FINISH_RADIUS_2 [2] = '{
    63, 75
  };
  localparam int FINISH_T_MIN_2 [2] = '{
    51, 51
  };
  localparam int FINISH_T_MAX_2 [2] = '{
    44, 44
  };
  localparam int DELTA_ADDER_2 [2] = '{
    0, 2
  };
  localparam int DELTA_PHASE_2 [2] = '{
    2, 6
  };
  localparam int FLAG_COPIES_2 [2] = '{
    3, 2
  };
  localparam int RESULT_COPIES_2 [2] = '{
    1, 1
  };

  // LANES = 3
  localparam int ADDER_UNITS_3 = 4;
  localparam int RECORDS_3 = 9;
  localparam int OWN_OFFSET_3 = 72;
  localparam int SOURCES_3 = 156;
  localparam int CLOCKS_3 = 9;
  localparam int STORES_3 = 132;
  localparam int INPUTS_3 = 152;
  localparam int ACTIVITIES_3 = 67;
  localparam int TERMS_3 = 220;
  localparam int CLOCK_PHASE_3 [CLOCK_PHASE_SIZE] = '{
    0, 1, 2, 3, 4, 5, 6, 7, 8, 0, 0, 0, 0, 0, 0, 0,
    0, 0, 0, 0, 0, 0, 0
  };
  localparam int STORE_SOURCE_3 [STORE_SOURCE_SIZE] = '{
    8,  // 0: ray a copy 1
    24,  // 1: ray a copy 2
    25,  // 2: ray a copy 3
    26,  // 3: ray a copy 4
    27,  // 4: ray a copy 5
    28,  // 5: ray a copy 6
    29,  // 6: ray a copy 7
    3,  // 7: ray dir_x copy 1
    31,  // 8: ray dir_x copy 2
    32,  // 9: ray dir_x copy 3
    33,  // 10: ray dir_x copy 4
    4,  // 11: ray dir_y copy 1
    35,  // 12: ray dir_y copy 2
    36,  // 13: ray dir_y copy 3
    37,  // 14: ray dir_y copy 4
    5,  // 15: ray dir_z copy 1
    39,  // 16: ray dir_z copy 2
    40,  // 17: ray dir_z copy 3
    41,  // 18: ray dir_z copy 4
    2,  // 19: ray org_z copy 1
    7,  // 20: ray t_max copy 1
    44,  // 21: ray t_max copy 2
    45,  // 22: ray t_max copy 3
    46,  // 23: ray t_max copy 4
    47,  // 24: ray t_max copy 5
    48,  // 25: ray t_max copy 6
    49,  // 26: ray t_max copy 7
    50,  // 27: ray t_max copy 8
    6,  // 28: ray t_min copy 1
    52,  // 29: ray t_min copy 2
    53,  // 30: ray t_min copy 3
    54,  // 31: ray t_min copy 4
    55,  // 32: ray t_min copy 5
    56,  // 33: ray t_min copy 6
    57,  // 34: ray t_min copy 7
    58,  // 35: ray t_min copy 8
    11,  // 36: primitive a center_z copy 0
    13,  // 37: primitive a normal_x copy 0
    14,  // 38: primitive a normal_y copy 0
    15,  // 39: primitive a normal_z copy 0
    63,  // 40: primitive a normal_z copy 1
    64,  // 41: primitive a normal_z copy 2
    12,  // 42: primitive a radius copy 0
    66,  // 43: primitive a radius copy 1
    67,  // 44: primitive a radius copy 2
    68,  // 45: primitive a radius copy 3
    69,  // 46: primitive a radius copy 4
    70,  // 47: primitive a radius copy 5
    71,  // 48: primitive a radius copy 6
    72,  // 49: primitive a radius copy 7
    11,  // 50: primitive b center_z copy 0
    13,  // 51: primitive b normal_x copy 0
    14,  // 52: primitive b normal_y copy 0
    15,  // 53: primitive b normal_z copy 0
    12,  // 54: primitive b radius copy 0
    78,  // 55: primitive b radius copy 1
    79,  // 56: primitive b radius copy 2
    80,  // 57: primitive b radius copy 3
    81,  // 58: primitive b radius copy 4
    82,  // 59: primitive b radius copy 5
    83,  // 60: primitive b radius copy 6
    84,  // 61: primitive b radius copy 7
    19,  // 62: add0 result of cycle 0 (a) copy 0
    86,  // 63: add0 result of cycle 0 (a) copy 1
    87,  // 64: add0 result of cycle 0 (a) copy 2
    88,  // 65: add0 result of cycle 0 (a) copy 3
    19,  // 66: add0 result of cycle 25 (a) copy 0
    19,  // 67: add0 result of cycle 48 (a) copy 0
    91,  // 68: add0 result of cycle 48 (a) copy 1
    19,  // 69: add0 result of cycle 6 (a) copy 0
    93,  // 70: add0 result of cycle 6 (a) copy 1
    20,  // 71: add1 result of cycle 0 (a) copy 0
    95,  // 72: add1 result of cycle 0 (a) copy 1
    96,  // 73: add1 result of cycle 0 (a) copy 2
    97,  // 74: add1 result of cycle 0 (a) copy 3
    20,  // 75: add1 result of cycle 40 (a) copy 0
    20,  // 76: add1 result of cycle 51 (a) copy 0
    21,  // 77: add2 result of cycle 39 (a) copy 0
    21,  // 78: add2 result of cycle 9 (a) copy 0
    102,  // 79: add2 result of cycle 9 (a) copy 1
    103,  // 80: add2 result of cycle 9 (a) copy 2
    104,  // 81: add2 result of cycle 9 (a) copy 3
    105,  // 82: add2 result of cycle 9 (a) copy 4
    106,  // 83: add2 result of cycle 9 (a) copy 5
    22,  // 84: add3 result of cycle 3 (a) copy 0
    108,  // 85: add3 result of cycle 3 (a) copy 1
    109,  // 86: add3 result of cycle 3 (a) copy 2
    110,  // 87: add3 result of cycle 3 (a) copy 3
    22,  // 88: add3 result of cycle 59 (a) copy 0
    23,  // 89: div0 result of cycle 12 (a) copy 0
    113,  // 90: div0 result of cycle 12 (a) copy 1
    114,  // 91: div0 result of cycle 12 (a) copy 2
    23,  // 92: div0 result of cycle 28 (a) copy 0
    116,  // 93: div0 result of cycle 28 (a) copy 1
    117,  // 94: div0 result of cycle 28 (a) copy 2
    118,  // 95: div0 result of cycle 28 (a) copy 3
    23,  // 96: div0 result of cycle 62 (a) copy 0
    16,  // 97: mul0 result of cycle 37 (a) copy 0
    16,  // 98: mul0 result of cycle 42 (a) copy 0
    17,  // 99: mul1 result of cycle 22 (a) copy 0
    19,  // 100: add0 result of cycle 4 (b) copy 0
    124,  // 101: add0 result of cycle 4 (b) copy 1
    125,  // 102: add0 result of cycle 4 (b) copy 2
    20,  // 103: add1 result of cycle 1 (b) copy 0
    127,  // 104: add1 result of cycle 1 (b) copy 1
    128,  // 105: add1 result of cycle 1 (b) copy 2
    20,  // 106: add1 result of cycle 44 (b) copy 0
    130,  // 107: add1 result of cycle 44 (b) copy 1
    20,  // 108: add1 result of cycle 5 (b) copy 0
    21,  // 109: add2 result of cycle 13 (b) copy 0
    133,  // 110: add2 result of cycle 13 (b) copy 1
    134,  // 111: add2 result of cycle 13 (b) copy 2
    135,  // 112: add2 result of cycle 13 (b) copy 3
    136,  // 113: add2 result of cycle 13 (b) copy 4
    21,  // 114: add2 result of cycle 55 (b) copy 0
    22,  // 115: add3 result of cycle 1 (b) copy 0
    139,  // 116: add3 result of cycle 1 (b) copy 1
    140,  // 117: add3 result of cycle 1 (b) copy 2
    22,  // 118: add3 result of cycle 38 (b) copy 0
    142,  // 119: add3 result of cycle 38 (b) copy 1
    23,  // 120: div0 result of cycle 16 (b) copy 0
    144,  // 121: div0 result of cycle 16 (b) copy 1
    145,  // 122: div0 result of cycle 16 (b) copy 2
    146,  // 123: div0 result of cycle 16 (b) copy 3
    147,  // 124: div0 result of cycle 16 (b) copy 4
    23,  // 125: div0 result of cycle 58 (b) copy 0
    16,  // 126: mul0 result of cycle 32 (b) copy 0
    18,  // 127: mul2 result of cycle 10 (b) copy 0
    151,  // 128: mul2 result of cycle 10 (b) copy 1
    152,  // 129: mul2 result of cycle 10 (b) copy 2
    153,  // 130: mul2 result of cycle 10 (b) copy 3
    18   // 131: mul2 result of cycle 25 (b) copy 0
  };
  localparam int STORE_CLOCK_3 [STORE_CLOCK_SIZE] = '{
    2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2,
    2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2,
    2, 2, 2, 2, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
    0, 0, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 3, 3,
    3, 3, 1, 6, 6, 0, 0, 3, 3, 3, 3, 7, 0, 6, 3, 3,
    3, 3, 3, 3, 6, 6, 6, 6, 8, 2, 2, 2, 0, 0, 0, 0,
    7, 4, 0, 7, 7, 7, 7, 4, 4, 4, 2, 2, 8, 7, 7, 7,
    7, 7, 4, 4, 4, 4, 5, 5, 6, 6, 6, 6, 6, 3, 8, 4,
    4, 4, 4, 1
  };
  localparam int INPUT_PORT_3 [INPUT_PORT_SIZE] = '{
    0,  // 0: mul0 a <= add0 output
    0,  // 1: mul0 a <= add1 output
    0,  // 2: mul0 a <= neg add1 output
    0,  // 3: mul0 a <= add2 output
    0,  // 4: mul0 a <= div0 output
    0,  // 5: mul0 a <= ray a copy 5
    0,  // 6: mul0 a <= primitive a radius copy 4
    0,  // 7: mul0 a <= div0 result of cycle 12 (a) copy 1
    0,  // 8: mul0 a <= div0 result of cycle 28 (a) copy 0
    0,  // 9: mul0 a <= add1 result of cycle 1 (b) copy 0
    0,  // 10: mul0 a <= neg add3 result of cycle 1 (b) copy 0
    0,  // 11: mul0 a <= div0 result of cycle 16 (b) copy 0
    1,  // 12: mul0 b <= add1 output
    1,  // 13: mul0 b <= add2 output
    1,  // 14: mul0 b <= ray dir_x copy 1
    1,  // 15: mul0 b <= ray dir_x copy 4
    1,  // 16: mul0 b <= ray dir_y copy 1
    1,  // 17: mul0 b <= ray dir_z copy 3
    1,  // 18: mul0 b <= ray dir_z copy 4
    1,  // 19: mul0 b <= primitive a normal_y copy 0
    1,  // 20: mul0 b <= primitive a radius copy 4
    1,  // 21: mul0 b <= primitive b normal_x copy 0
    1,  // 22: mul0 b <= neg add2 result of cycle 13 (b) copy 1
    2,  // 23: mul1 a <= ray dir_y
    2,  // 24: mul1 a <= add0 output
    2,  // 25: mul1 a <= neg add0 output
    2,  // 26: mul1 a <= add1 output
    2,  // 27: mul1 a <= div0 output
    2,  // 28: mul1 a <= ray dir_x copy 1
    2,  // 29: mul1 a <= ray dir_z copy 1
    2,  // 30: mul1 a <= add0 result of cycle 25 (a) copy 0
    2,  // 31: mul1 a <= neg add3 result of cycle 3 (a) copy 1
    2,  // 32: mul1 a <= div0 result of cycle 12 (a) copy 0
    2,  // 33: mul1 a <= neg add1 result of cycle 1 (b) copy 0
    3,  // 34: mul1 b <= add0 output
    3,  // 35: mul1 b <= ray dir_x copy 3
    3,  // 36: mul1 b <= ray dir_y copy 1
    3,  // 37: mul1 b <= ray dir_y copy 4
    3,  // 38: mul1 b <= primitive a normal_x copy 0
    3,  // 39: mul1 b <= primitive a normal_z copy 2
    3,  // 40: mul1 b <= primitive b normal_y copy 0
    3,  // 41: mul1 b <= primitive b normal_z copy 0
    3,  // 42: mul1 b <= add0 result of cycle 25 (a) copy 0
    3,  // 43: mul1 b <= add0 result of cycle 4 (b) copy 0
    3,  // 44: mul1 b <= add3 result of cycle 1 (b) copy 0
    4,  // 45: mul2 a <= ray dir_x
    4,  // 46: mul2 a <= add0 output
    4,  // 47: mul2 a <= add2 output
    4,  // 48: mul2 a <= ray a copy 6
    4,  // 49: mul2 a <= ray dir_y copy 1
    4,  // 50: mul2 a <= ray dir_z copy 1
    4,  // 51: mul2 a <= ray dir_z copy 3
    4,  // 52: mul2 a <= primitive b radius copy 0
    4,  // 53: mul2 a <= add1 result of cycle 40 (a) copy 0
    4,  // 54: mul2 a <= add2 result of cycle 39 (a) copy 0
    4,  // 55: mul2 a <= neg add2 result of cycle 9 (a) copy 3
    4,  // 56: mul2 a <= div0 result of cycle 12 (a) copy 0
    4,  // 57: mul2 a <= neg add0 result of cycle 4 (b) copy 0
    4,  // 58: mul2 a <= div0 result of cycle 16 (b) copy 0
    5,  // 59: mul2 b <= add0 output
    5,  // 60: mul2 b <= add2 output
    5,  // 61: mul2 b <= add3 output
    5,  // 62: mul2 b <= ray dir_x copy 3
    5,  // 63: mul2 b <= ray dir_y copy 3
    5,  // 64: mul2 b <= primitive a normal_y copy 0
    5,  // 65: mul2 b <= primitive a normal_z copy 2
    5,  // 66: mul2 b <= primitive b normal_x copy 0
    5,  // 67: mul2 b <= primitive b normal_z copy 0
    5,  // 68: mul2 b <= primitive b radius copy 0
    5,  // 69: mul2 b <= add1 result of cycle 40 (a) copy 0
    5,  // 70: mul2 b <= add2 result of cycle 39 (a) copy 0
    5,  // 71: mul2 b <= div0 result of cycle 12 (a) copy 2
    6,  // 72: add0 a <= ray org_x
    6,  // 73: add0 a <= mul0 output
    6,  // 74: add0 a <= mul1 output
    6,  // 75: add0 a <= mul2 output
    6,  // 76: add0 a <= ray org_z copy 1
    6,  // 77: add0 a <= add1 result of cycle 0 (a) copy 2
    6,  // 78: add0 a <= add2 result of cycle 9 (a) copy 1
    6,  // 79: add0 a <= mul0 result of cycle 42 (a) copy 0
    6,  // 80: add0 a <= add0 result of cycle 4 (b) copy 2
    6,  // 81: add0 a <= add1 result of cycle 1 (b) copy 2
    6,  // 82: add0 a <= add3 result of cycle 1 (b) copy 2
    7,  // 83: add0 b <= beat center_x
    7,  // 84: add0 b <= mul0 output
    7,  // 85: add0 b <= mul1 output
    7,  // 86: add0 b <= mul2 output
    7,  // 87: add0 b <= add3 output
    7,  // 88: add0 b <= primitive b center_z copy 0
    7,  // 89: add0 b <= mul2 result of cycle 25 (b) copy 0
    8,  // 90: add1 a <= ray org_y
    8,  // 91: add1 a <= mul1 output
    8,  // 92: add1 a <= add0 output
    8,  // 93: add1 a <= add0 result of cycle 0 (a) copy 3
    8,  // 94: add1 a <= add3 result of cycle 3 (a) copy 3
    8,  // 95: add1 a <= add1 result of cycle 1 (b) copy 2
    8,  // 96: add1 a <= mul0 result of cycle 32 (b) copy 0
    9,  // 97: add1 b <= beat center_y
    9,  // 98: add1 b <= mul0 output
    9,  // 99: add1 b <= mul2 output
    9,  // 100: add1 b <= add2 output
    10,  // 101: add2 a <= mul0 output
    10,  // 102: add2 a <= mul1 output
    10,  // 103: add2 a <= add0 output
    10,  // 104: add2 a <= add0 result of cycle 0 (a) copy 3
    10,  // 105: add2 a <= add0 result of cycle 6 (a) copy 1
    10,  // 106: add2 a <= add1 result of cycle 0 (a) copy 3
    10,  // 107: add2 a <= add1 result of cycle 5 (b) copy 0
    10,  // 108: add2 a <= neg add2 result of cycle 13 (b) copy 4
    10,  // 109: add2 a <= add3 result of cycle 1 (b) copy 2
    10,  // 110: add2 a <= mul2 result of cycle 10 (b) copy 3
    11,  // 111: add2 b <= mul1 output
    11,  // 112: add2 b <= mul2 output
    11,  // 113: add2 b <= add3 output
    11,  // 114: add2 b <= div0 output
    11,  // 115: add2 b <= mul1 result of cycle 22 (a) copy 0
    12,  // 116: add3 a <= ray org_x
    12,  // 117: add3 a <= mul0 output
    12,  // 118: add3 a <= add0 output
    12,  // 119: add3 a <= add2 output
    12,  // 120: add3 a <= ray org_z copy 1
    12,  // 121: add3 a <= neg add2 result of cycle 9 (a) copy 5
    13,  // 122: add3 b <= beat center_x
    13,  // 123: add3 b <= mul1 output
    13,  // 124: add3 b <= mul2 output
    13,  // 125: add3 b <= add3 output
    13,  // 126: add3 b <= div0 output
    13,  // 127: add3 b <= primitive a center_z copy 0
    13,  // 128: add3 b <= mul0 result of cycle 37 (a) copy 0
    14,  // 129: div0 a <= mul0 output
    14,  // 130: div0 a <= mul2 output
    14,  // 131: div0 a <= add2 output
    14,  // 132: div0 a <= neg add2 output
    14,  // 133: div0 a <= add3 output
    14,  // 134: div0 a <= add0 result of cycle 48 (a) copy 1
    14,  // 135: div0 a <= add1 result of cycle 51 (a) copy 0
    14,  // 136: div0 a <= add3 result of cycle 59 (a) copy 0
    14,  // 137: div0 a <= add1 result of cycle 44 (b) copy 1
    14,  // 138: div0 a <= add2 result of cycle 55 (b) copy 0
    14,  // 139: div0 a <= add3 result of cycle 38 (b) copy 1
    15,  // 140: div0 b <= add0 output
    15,  // 141: div0 b <= add2 output
    15,  // 142: div0 b <= add3 output
    15,  // 143: div0 b <= ray a copy 2
    15,  // 144: div0 b <= ray a copy 7
    16,  // 145: add0 subtract <= one
    17,  // 146: add1 subtract <= one
    18,  // 147: add2 subtract <= one
    18,  // 148: add2 subtract <= sign of operand a
    19,  // 149: add3 subtract <= one
    19,  // 150: add3 subtract <= sign of operand a
    20   // 151: div square root
  };
  localparam int INPUT_SOURCE_3 [INPUT_SOURCE_SIZE] = '{
    19, 20, 20, 21, 23, 28, 70, 114, 116, 127, 139, 144, 20, 21, 31, 34,
    35, 41, 42, 62, 70, 75, 134, 4, 19, 19, 20, 23, 31, 39, 90, 109,
    113, 127, 19, 33, 35, 38, 61, 65, 76, 77, 90, 124, 139, 3, 19, 21,
    29, 35, 39, 41, 78, 99, 101, 105, 113, 124, 144, 19, 21, 22, 33, 37,
    62, 65, 75, 77, 78, 99, 101, 115, 0, 16, 17, 18, 43, 97, 103, 122,
    126, 129, 141, 9, 16, 17, 18, 22, 74, 155, 1, 17, 19, 89, 111, 129,
    150, 10, 16, 18, 21, 16, 17, 19, 89, 94, 98, 132, 137, 141, 154, 17,
    18, 22, 23, 123, 0, 16, 19, 21, 43, 107, 9, 17, 18, 22, 23, 60,
    121, 16, 18, 21, 21, 22, 92, 100, 112, 131, 138, 143, 19, 21, 22, 25,
    30, 0, 0, 0, 1, 0, 1, 0
  };
  localparam int INPUT_NEG_3 [INPUT_NEG_SIZE] = '{
    0, 0, 1, 0, 0, 0, 0, 0, 0, 0, 1, 0, 0, 0, 0, 0,
    0, 0, 0, 0, 0, 0, 1, 0, 0, 1, 0, 0, 0, 0, 0, 1,
    0, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
    0, 0, 0, 0, 0, 0, 0, 1, 0, 1, 0, 0, 0, 0, 0, 0,
    0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
    0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
    0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 0, 0, 0,
    0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 0, 0, 0, 0, 0, 0,
    0, 0, 0, 0, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
    0, 0, 0, 0, 0, 0, 0, 0
  };
  localparam int ACTIVITY_OFFSET_3 [ACTIVITY_OFFSET_SIZE] = '{
    0,  // 0: cycle 0, primitive a, any kind
    1,  // 1: cycle 1, primitive b, any kind
    2,  // 2: cycle 2, primitive b, disk
    3,  // 3: cycle 3, primitive a, any kind
    3,  // 4: cycle 3, primitive a, sphere
    3,  // 5: cycle 3, primitive a, disk
    4,  // 6: cycle 4, primitive b, any kind
    5,  // 7: cycle 5, primitive b, disk
    6,  // 8: cycle 6, primitive a, sphere
    6,  // 9: cycle 6, primitive a, disk
    7,  // 10: cycle 7, primitive b, sphere
    7,  // 11: cycle 7, primitive b, disk
    9,  // 12: cycle 9, primitive a, sphere
    9,  // 13: cycle 9, primitive a, disk
    10,  // 14: cycle 10, primitive b, sphere
    10,  // 15: cycle 10, primitive b, disk
    12,  // 16: cycle 12, primitive a, sphere
    13,  // 17: cycle 13, primitive b, sphere
    13,  // 18: cycle 13, primitive b, disk
    16,  // 19: cycle 16, primitive b, sphere
    16,  // 20: cycle 16, primitive b, disk
    22,  // 21: cycle 22, primitive a, sphere
    22,  // 22: cycle 22, primitive a, disk
    25,  // 23: cycle 25, primitive a, sphere
    25,  // 24: cycle 25, primitive a, disk
    25,  // 25: cycle 25, primitive b, sphere
    25,  // 26: cycle 25, primitive b, disk
    26,  // 27: cycle 26, primitive b, sphere
    26,  // 28: cycle 26, primitive b, disk
    28,  // 29: cycle 28, primitive a, disk
    29,  // 30: cycle 29, primitive b, sphere
    29,  // 31: cycle 29, primitive b, disk
    31,  // 32: cycle 31, primitive a, sphere
    32,  // 33: cycle 32, primitive b, sphere
    32,  // 34: cycle 32, primitive b, disk
    33,  // 35: cycle 33, primitive a, sphere
    34,  // 36: cycle 34, primitive a, sphere
    35,  // 37: cycle 35, primitive b, sphere
    35,  // 38: cycle 35, primitive b, disk
    36,  // 39: cycle 36, primitive a, sphere
    36,  // 40: cycle 36, primitive a, disk
    37,  // 41: cycle 37, primitive a, sphere
    37,  // 42: cycle 37, primitive a, disk
    38,  // 43: cycle 38, primitive b, sphere
    38,  // 44: cycle 38, primitive b, disk
    39,  // 45: cycle 39, primitive a, sphere
    39,  // 46: cycle 39, primitive a, disk
    40,  // 47: cycle 40, primitive a, disk
    41,  // 48: cycle 41, primitive b, sphere
    42,  // 49: cycle 42, primitive a, sphere
    42,  // 50: cycle 42, primitive a, disk
    44,  // 51: cycle 44, primitive b, sphere
    45,  // 52: cycle 45, primitive a, sphere
    45,  // 53: cycle 45, primitive a, disk
    47,  // 54: cycle 47, primitive b, sphere
    48,  // 55: cycle 48, primitive a, sphere
    48,  // 56: cycle 48, primitive a, disk
    51,  // 57: cycle 51, primitive a, sphere
    51,  // 58: cycle 51, primitive a, disk
    55,  // 59: cycle 55, primitive b, sphere
    58,  // 60: cycle 58, primitive b, sphere
    59,  // 61: cycle 59, primitive a, sphere
    59,  // 62: cycle 59, primitive b, sphere
    59,  // 63: cycle 59, primitive b, disk
    62,  // 64: cycle 62, primitive a, sphere
    63,  // 65: cycle 63, primitive a, sphere
    63,  // 66: cycle 63, primitive a, disk
    0,  // 67: unused
    0,  // 68: unused
    0,  // 69: unused
    0,  // 70: unused
    0,  // 71: unused
    0,  // 72: unused
    0,  // 73: unused
    0,  // 74: unused
    0,  // 75: unused
    0,  // 76: unused
    0,  // 77: unused
    0,  // 78: unused
    0,  // 79: unused
    0,  // 80: unused
    0,  // 81: unused
    0,  // 82: unused
    0,  // 83: unused
    0   // 84: unused
  };
  localparam int ACTIVITY_PRIM_3 [ACTIVITY_PRIM_SIZE] = '{
    0, 1, 1, 0, 0, 0, 1, 1, 0, 0, 1, 1, 0, 0, 1, 1,
    0, 1, 1, 1, 1, 0, 0, 0, 0, 1, 1, 1, 1, 0, 1, 1,
    0, 1, 1, 0, 0, 1, 1, 0, 0, 0, 0, 1, 1, 0, 0, 0,
    1, 0, 0, 1, 0, 0, 1, 0, 0, 0, 0, 1, 1, 0, 1, 1,
    0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
    0, 0, 0, 0, 0
  };
  localparam int ACTIVITY_CLASS_3 [ACTIVITY_CLASS_SIZE] = '{
    0, 0, 2, 0, 1, 2, 0, 2, 1, 2, 1, 2, 1, 2, 1, 2,
    1, 1, 2, 1, 2, 1, 2, 1, 2, 1, 2, 1, 2, 2, 1, 2,
    1, 1, 2, 1, 1, 1, 2, 1, 2, 1, 2, 1, 2, 1, 2, 2,
    1, 1, 2, 1, 1, 2, 1, 1, 2, 1, 2, 1, 1, 1, 1, 2,
    1, 1, 2, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
    0, 0, 0, 0, 0
  };
  localparam int TERM_INPUT_3 [TERM_INPUT_SIZE] = '{
    0, 1, 1, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 11, 11,
    12, 12, 12, 13, 13, 14, 15, 16, 17, 17, 18, 18, 19, 20, 21, 22,
    23, 24, 24, 24, 25, 26, 27, 28, 28, 29, 29, 30, 31, 32, 33, 34,
    34, 34, 35, 36, 37, 38, 38, 39, 40, 40, 41, 42, 43, 44, 45, 46,
    47, 48, 49, 50, 51, 52, 53, 54, 55, 56, 57, 58, 58, 58, 58, 59,
    60, 61, 61, 62, 62, 63, 63, 63, 64, 65, 66, 67, 68, 69, 70, 71,
    72, 73, 73, 74, 74, 75, 75, 75, 76, 77, 78, 79, 80, 80, 81, 82,
    83, 84, 84, 84, 84, 84, 85, 85, 85, 86, 86, 86, 87, 88, 89, 89,
    90, 90, 91, 92, 93, 94, 94, 95, 96, 97, 97, 98, 98, 98, 99, 99,
    99, 100, 101, 102, 103, 103, 104, 105, 106, 107, 108, 109, 110, 111, 111, 111,
    111, 111, 112, 112, 112, 113, 114, 115, 116, 117, 118, 118, 118, 119, 120, 121,
    122, 123, 123, 124, 125, 126, 127, 128, 129, 130, 131, 132, 132, 133, 134, 135,
    136, 137, 138, 139, 140, 141, 141, 142, 143, 143, 144, 144, 145, 145, 145, 146,
    146, 146, 147, 148, 149, 149, 149, 150, 151, 151, 151, 151
  };
  localparam int TERM_ACTIVITY_3 [TERM_ACTIVITY_SIZE] = '{
    4, 34, 41, 50, 5, 39, 40, 51, 49, 32, 42, 10, 11, 30, 31, 33,
    34, 41, 50, 39, 51, 4, 40, 10, 30, 31, 32, 42, 5, 49, 11, 33,
    2, 33, 37, 38, 5, 4, 40, 9, 10, 14, 15, 39, 22, 21, 11, 33,
    37, 38, 21, 4, 40, 5, 9, 22, 2, 11, 15, 39, 14, 10, 2, 34,
    33, 55, 9, 8, 22, 14, 56, 53, 52, 21, 15, 25, 26, 27, 28, 34,
    33, 8, 55, 26, 27, 21, 25, 28, 9, 22, 2, 15, 14, 56, 53, 52,
    0, 8, 15, 9, 14, 37, 38, 55, 6, 23, 24, 56, 33, 34, 30, 31,
    0, 9, 14, 33, 34, 38, 8, 15, 37, 23, 24, 56, 55, 6, 30, 31,
    0, 1, 7, 58, 46, 36, 47, 31, 51, 0, 1, 36, 46, 47, 7, 31,
    58, 51, 45, 13, 12, 17, 35, 24, 46, 18, 59, 30, 48, 17, 18, 24,
    45, 46, 12, 13, 30, 48, 59, 35, 1, 52, 18, 43, 44, 49, 3, 61,
    1, 43, 44, 18, 52, 61, 3, 49, 54, 57, 29, 16, 19, 20, 64, 66,
    65, 60, 62, 63, 29, 20, 60, 64, 16, 19, 62, 65, 0, 6, 55, 0,
    1, 51, 48, 59, 1, 3, 52, 61, 54, 57, 63, 66
  };
  localparam int FINISH_OFFSET_3 [2] = '{
    71, 67
  };
  localparam int FINISH_T1_3 [2] = '{
    120, 149
  };
  localparam int FINISH_T2_3 [2] = '{
    23, 23
  };
  localparam int FINISH_T_3 [2] = '{
    119, 148
  };
  localparam int FINISH_DIST_3 [2] = '{
    23, 23
  };
  localparam int FINISH_RADIUS_3 [2] = '{
    73, 85
  };
  localparam int FINISH_T_MIN_3 [2] = '{
    59, 59
  };
  localparam int FINISH_T_MAX_3 [2] = '{
    51, 51
  };
  localparam int DELTA_ADDER_3 [2] = '{
    3, 2
  };
  localparam int DELTA_PHASE_3 [2] = '{
    3, 8
  };
  localparam int FLAG_COPIES_3 [2] = '{
    3, 3
  };
  localparam int RESULT_COPIES_3 [2] = '{
    1, 1
  };

  // SELECTED BY LANES
  localparam int ADDER_UNITS = (LANES == 1) ? ADDER_UNITS_1 : (LANES == 2) ? ADDER_UNITS_2 : ADDER_UNITS_3;
  localparam int RECORDS = (LANES == 1) ? RECORDS_1 : (LANES == 2) ? RECORDS_2 : RECORDS_3;
  localparam int OWN_OFFSET = (LANES == 1) ? OWN_OFFSET_1 : (LANES == 2) ? OWN_OFFSET_2 : OWN_OFFSET_3;
  localparam int SOURCES = (LANES == 1) ? SOURCES_1 : (LANES == 2) ? SOURCES_2 : SOURCES_3;
  localparam int CLOCKS = (LANES == 1) ? CLOCKS_1 : (LANES == 2) ? CLOCKS_2 : CLOCKS_3;
  localparam int CLOCK_PHASE [CLOCK_PHASE_SIZE] = (LANES == 1) ? CLOCK_PHASE_1 : (LANES == 2) ? CLOCK_PHASE_2 : CLOCK_PHASE_3;
  localparam int STORES = (LANES == 1) ? STORES_1 : (LANES == 2) ? STORES_2 : STORES_3;
  localparam int STORE_SOURCE [STORE_SOURCE_SIZE] = (LANES == 1) ? STORE_SOURCE_1 : (LANES == 2) ? STORE_SOURCE_2 : STORE_SOURCE_3;
  localparam int STORE_CLOCK [STORE_CLOCK_SIZE] = (LANES == 1) ? STORE_CLOCK_1 : (LANES == 2) ? STORE_CLOCK_2 : STORE_CLOCK_3;
  localparam int INPUTS = (LANES == 1) ? INPUTS_1 : (LANES == 2) ? INPUTS_2 : INPUTS_3;
  localparam int INPUT_PORT [INPUT_PORT_SIZE] = (LANES == 1) ? INPUT_PORT_1 : (LANES == 2) ? INPUT_PORT_2 : INPUT_PORT_3;
  localparam int INPUT_SOURCE [INPUT_SOURCE_SIZE] = (LANES == 1) ? INPUT_SOURCE_1 : (LANES == 2) ? INPUT_SOURCE_2 : INPUT_SOURCE_3;
  localparam int INPUT_NEG [INPUT_NEG_SIZE] = (LANES == 1) ? INPUT_NEG_1 : (LANES == 2) ? INPUT_NEG_2 : INPUT_NEG_3;
  localparam int ACTIVITIES = (LANES == 1) ? ACTIVITIES_1 : (LANES == 2) ? ACTIVITIES_2 : ACTIVITIES_3;
  localparam int ACTIVITY_OFFSET [ACTIVITY_OFFSET_SIZE] = (LANES == 1) ? ACTIVITY_OFFSET_1 : (LANES == 2) ? ACTIVITY_OFFSET_2 : ACTIVITY_OFFSET_3;
  localparam int ACTIVITY_PRIM [ACTIVITY_PRIM_SIZE] = (LANES == 1) ? ACTIVITY_PRIM_1 : (LANES == 2) ? ACTIVITY_PRIM_2 : ACTIVITY_PRIM_3;
  localparam int ACTIVITY_CLASS [ACTIVITY_CLASS_SIZE] = (LANES == 1) ? ACTIVITY_CLASS_1 : (LANES == 2) ? ACTIVITY_CLASS_2 : ACTIVITY_CLASS_3;
  localparam int TERMS = (LANES == 1) ? TERMS_1 : (LANES == 2) ? TERMS_2 : TERMS_3;
  localparam int TERM_INPUT [TERM_INPUT_SIZE] = (LANES == 1) ? TERM_INPUT_1 : (LANES == 2) ? TERM_INPUT_2 : TERM_INPUT_3;
  localparam int TERM_ACTIVITY [TERM_ACTIVITY_SIZE] = (LANES == 1) ? TERM_ACTIVITY_1 : (LANES == 2) ? TERM_ACTIVITY_2 : TERM_ACTIVITY_3;
  localparam int FINISH_OFFSET [2] = (LANES == 1) ? FINISH_OFFSET_1 : (LANES == 2) ? FINISH_OFFSET_2 : FINISH_OFFSET_3;
  localparam int FINISH_T1 [2] = (LANES == 1) ? FINISH_T1_1 : (LANES == 2) ? FINISH_T1_2 : FINISH_T1_3;
  localparam int FINISH_T2 [2] = (LANES == 1) ? FINISH_T2_1 : (LANES == 2) ? FINISH_T2_2 : FINISH_T2_3;
  localparam int FINISH_T [2] = (LANES == 1) ? FINISH_T_1 : (LANES == 2) ? FINISH_T_2 : FINISH_T_3;
  localparam int FINISH_DIST [2] = (LANES == 1) ? FINISH_DIST_1 : (LANES == 2) ? FINISH_DIST_2 : FINISH_DIST_3;
  localparam int FINISH_RADIUS [2] = (LANES == 1) ? FINISH_RADIUS_1 : (LANES == 2) ? FINISH_RADIUS_2 : FINISH_RADIUS_3;
  localparam int FINISH_T_MIN [2] = (LANES == 1) ? FINISH_T_MIN_1 : (LANES == 2) ? FINISH_T_MIN_2 : FINISH_T_MIN_3;
  localparam int FINISH_T_MAX [2] = (LANES == 1) ? FINISH_T_MAX_1 : (LANES == 2) ? FINISH_T_MAX_2 : FINISH_T_MAX_3;
  localparam int DELTA_ADDER [2] = (LANES == 1) ? DELTA_ADDER_1 : (LANES == 2) ? DELTA_ADDER_2 : DELTA_ADDER_3;
  localparam int DELTA_PHASE [2] = (LANES == 1) ? DELTA_PHASE_1 : (LANES == 2) ? DELTA_PHASE_2 : DELTA_PHASE_3;
  localparam int FLAG_COPIES [2] = (LANES == 1) ? FLAG_COPIES_1 : (LANES == 2) ? FLAG_COPIES_2 : FLAG_COPIES_3;
  localparam int RESULT_COPIES [2] = (LANES == 1) ? RESULT_COPIES_1 : (LANES == 2) ? RESULT_COPIES_2 : RESULT_COPIES_3;

endpackage
