// Shared sizes, field positions and the set hash of the bridge port stage.
package rrp_pkg;

  // STATION TABLE SIZE
  localparam int WAYS = 16;
  localparam int SETS = 256;
  localparam int STATION_ROWS = WAYS / 2;         // one fakeram_256x128 per row
  localparam int ROW_BITS = $clog2(STATION_ROWS);
  localparam int WAY_BITS = $clog2(WAYS);

  // DESCRIPTOR FIELDS
  localparam int DSC_BITS = 160;
  localparam int DSC_DA_LSB = 0;
  localparam int DSC_SA_LSB = 48;
  localparam int DSC_VID_LSB = 96;
  localparam int DSC_PCP_LSB = 108;
  localparam int DSC_DEI_BIT = 111;
  localparam int DSC_SRC_LSB = 112;
  localparam int DSC_HANDLE_LSB = 118;

  // RESULT FIELDS
  localparam int RES_BITS = 107;
  localparam int RES_HANDLE_LSB = 0;
  localparam int RES_MASK_LSB = 32;
  localparam int RES_KIND_LSB = 96;
  localparam int RES_CLASS_LSB = 98;
  localparam int RES_SRC_LSB = 101;

  localparam logic [1:0] KIND_UNICAST = 2'd1;
  localparam logic [1:0] KIND_HAIRPIN = 2'd2;
  localparam logic [1:0] KIND_FLOOD = 2'd3;

  // STATION ENTRY
  localparam int ENTRY_BITS = 64;
  localparam int ENTRY_MAC_LSB = 0;
  localparam int ENTRY_FID_LSB = 48;
  localparam int ENTRY_PORT_LSB = 56;
  localparam int ENTRY_STATIC_BIT = 62;
  localparam int ENTRY_VALID_BIT = 63;

  // LEARN EVENT
  localparam int LRN_BITS = 76;
  localparam int LRN_KIND_LSB = 0;
  localparam int LRN_FID_LSB = 2;
  localparam int LRN_MAC_LSB = 10;
  localparam int LRN_PORT_LSB = 58;
  localparam int LRN_SET_LSB = 64;
  localparam int LRN_WAY_LSB = 72;

  localparam logic [1:0] LRN_NEW = 2'd1;
  localparam logic [1:0] LRN_MOVE = 2'd2;
  localparam logic [1:0] LRN_REFRESH = 2'd3;

  // REPLICA ROW WRITE
  localparam int RPL_BITS = 139;
  localparam int RPL_SET_LSB = 0;
  localparam int RPL_ROW_LSB = 8;
  localparam int RPL_DATA_LSB = 11;

  // AGE CODES
  localparam logic [1:0] AGE_INVALID = 2'd0;
  localparam logic [1:0] AGE_VALID = 2'd1;
  localparam logic [1:0] AGE_HIT = 2'd2;
  localparam logic [1:0] AGE_STATIC = 2'd3;

  // RING FLIT
  localparam int FLIT_DATA_LSB = 0;
  localparam int FLIT_ADDR_LSB = 32;
  localparam int FLIT_TAG_LSB = 48;
  localparam int FLIT_STOP_LSB = 56;
  localparam int FLIT_STATUS_LSB = 60;
  localparam int FLIT_WRITE_BIT = 62;
  localparam int FLIT_RESPONSE_BIT = 63;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_ERROR = 2'd1;
  localparam logic [1:0] STATUS_BUSY = 2'd2;

  localparam logic [2:0] STOP_LEARNER = 3'd4;
  localparam logic [2:0] STOP_TOP = 3'd5;

  // PACKET BUS
  localparam int PKT_BITS = 1088;

  // SCAN
  localparam int PART_CHAINS = 4;
  localparam int TOP_CHAINS = 25;

  // set index: XOR of the seven bytes of {fid, mac}
  function automatic logic [7:0] set_hash(input logic [7:0] fid, input logic [47:0] mac);
    logic [7:0] folded;
    folded = fid;
    for (int i = 0; i < 6; i++) begin
      folded = folded ^ mac[8*i +: 8];
    end
    return folded;
  endfunction

endpackage
