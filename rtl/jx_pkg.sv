// Joliet-XP shared definitions

package jx_pkg;

  // Flit field positions
  localparam int FLIT_W = 176;
  localparam int DATA_LO = 0;
  localparam int DATA_HI = 127;
  localparam int TGTID_LO = 128;
  localparam int TGTID_HI = 134;
  localparam int SRCID_LO = 135;
  localparam int SRCID_HI = 141;
  localparam int TXNID_LO = 142;
  localparam int TXNID_HI = 148;
  localparam int HOMENID_LO = 149;
  localparam int HOMENID_HI = 155;
  localparam int DBID_LO = 156;
  localparam int DBID_HI = 162;
  localparam int DATAID_LO = 163;
  localparam int DATAID_HI = 164;
  localparam int OPCODE_LO = 165;
  localparam int OPCODE_HI = 168;
  localparam int RESP_LO = 169;
  localparam int RESP_HI = 171;
  localparam int RESPERR_LO = 172;
  localparam int RESPERR_HI = 173;
  localparam int POISON_LO = 174;
  localparam int POISON_HI = 175;

  // TgtID sub-fields
  localparam int TGT_DEVICE = TGTID_LO;
  localparam int TGT_X_LO = TGTID_LO + 1;
  localparam int TGT_X_HI = TGTID_LO + 3;
  localparam int TGT_Y_LO = TGTID_LO + 4;
  localparam int TGT_Y_HI = TGTID_LO + 6;

  // Inputs and outputs
  localparam int PORTS = 6;
  localparam int INJECT_DEPTH = 3;
  localparam int P_N = 0;
  localparam int P_E = 1;
  localparam int P_S = 2;
  localparam int P_W = 3;
  localparam int P_D0 = 4;
  localparam int P_D1 = 5;

  // Legal output mask per input, bit o set when input may use output o (YX)
  localparam logic [PORTS-1:0] LEGAL_FROM_N = 6'b111110;
  localparam logic [PORTS-1:0] LEGAL_FROM_E = 6'b111000;
  localparam logic [PORTS-1:0] LEGAL_FROM_S = 6'b111011;
  localparam logic [PORTS-1:0] LEGAL_FROM_W = 6'b110010;
  localparam logic [PORTS-1:0] LEGAL_FROM_DEV = 6'b111111;

  // Release beat width: data, txnid, beat, resp, resperr, poison, opcode, homenid, dbid
  localparam int BEAT_W = 162;

  // Meta word layout
  localparam int META_CHUNK_W = 7;
  localparam int META_OPCODE_LO = 28;
  localparam int META_HOMENID_LO = 32;
  localparam int META_DBID_LO = 39;
  localparam int META_USED = 46;

endpackage
