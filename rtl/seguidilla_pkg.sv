// Shared sizes and pipeline latencies
package seguidilla_pkg;

  // Cube geometry
  localparam int CUBE_WORDS = 32;
  localparam int CUBE_ROWS = 16;
  localparam int KEYS_PER_CUBE = 16;
  localparam int HEAD_DIM = 64;
  localparam int WORD_BITS = 256;

  // Rings and buffers
  localparam int RING_SLOTS = 32;
  localparam int RING_BANKS = 4;
  localparam int SLOT_BITS = 5;
  localparam int OBUF_WORDS = 256;
  localparam int OBUF_BITS = 128;
  localparam int RESULT_BEATS_PER_ROW = 8;

  // Ring read: issue register (edge a) to consumer input register (edge a + 4).
  // a+1 channel register, a+1.5 falling-edge macro inputs, a+2 macro read,
  // a+3 ring read register, a+4 transport register in the array.
  localparam int RING_LATENCY = 4;
  localparam int RING_ISSUE_TO_MACRO = 2;

  // Last K word in the QK transport register to P vector in the PV input register
  localparam int QK_TO_P = 11;

  // Handoff: macro read of the last K word to P at the PV array
  localparam int HANDOFF_CYCLES = RING_LATENCY - RING_ISSUE_TO_MACRO + QK_TO_P;

  // Products per cycle in each array, as shipped
  localparam int ARRAY_WIDTH_DEFAULT = 16;

  function automatic int slices(input int array_width);
    return 32 / array_width;
  endfunction

  // P capture at the PV input register to the output-buffer macro sampling the
  // write of the row's first word
  function automatic int pv_to_obuf_write(input int array_width);
    return 13 + 2 * (slices(array_width) - 1);
  endfunction

  // V word 0 issue, counted from K word 0 issue of the same row
  function automatic int v_offset(input int array_width);
    return 32 * slices(array_width) - 1 + QK_TO_P;
  endfunction

endpackage
