// Demodulator package

package demod_pkg;

  // rake fingers of one carrier partition, 6 to 12
  localparam int FINGERS = 6;

  // slot and vector geometry
  localparam int SLOT_CHIPS     = 2048;
  localparam int SLOT_WORDS     = 512;
  localparam int VECTOR_CHIPS   = 16;
  localparam int SLOT_VECTORS   = 128;

  // pilot bursts within a slot
  localparam int PILOT0_FIRST   = 464;
  localparam int PILOT0_LAST    = 559;
  localparam int PILOT1_FIRST   = 1488;
  localparam int PILOT1_LAST    = 1583;

  // finger delay range in samples
  localparam int DELAY_MIN      = 1;
  localparam int DELAY_MAX      = 506;

  // combining trails the newest sample by this many samples
  localparam int COMBINE_LAG    = 508;

  // hypothesis table
  localparam int HYP_ENTRIES    = 64;
  localparam int LEN_CODES      = 5;

  localparam logic [31:0] DEMOD_ID = 32'h4445_4D01;

endpackage
