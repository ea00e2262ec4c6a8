// Header parser types

package hp_pkg;

  // Result flags
  localparam int FLAG_VLAN              = 0;
  localparam int FLAG_DOUBLE_TAG        = 1;
  localparam int FLAG_IPV4              = 2;
  localparam int FLAG_IPV6              = 3;
  localparam int FLAG_TCP               = 4;
  localparam int FLAG_UDP               = 5;
  localparam int FLAG_FRAGMENT          = 6;
  localparam int FLAG_L4_VALID          = 7;
  localparam int FLAG_FCS_ERROR         = 8;
  localparam int FLAG_FRAME_ERROR       = 9;
  localparam int FLAG_RUNT              = 10;
  localparam int FLAG_L3_ERROR          = 11;
  localparam int FLAG_IP_CHECKSUM_ERROR = 12;
  localparam int FLAG_L4_CHECKSUM_DONE  = 13;
  localparam int FLAG_L4_CHECKSUM_ERROR = 14;
  localparam int FLAG_EXTENSION_LIMIT   = 15;

  // One parsed frame, passed from the parse domain to the classifier
  typedef struct packed {
    logic [15:0]  flags;
    logic [15:0]  length;
    logic [15:0]  vlan_tci;
    logic [7:0]   protocol;
    logic [7:0]   tos;
    logic [127:0] source;
    logic [127:0] destination;
    logic [15:0]  source_port;
    logic [15:0]  destination_port;
    logic [7:0]   tcp_flags;
    logic [15:0]  l4_offset;
  } record_t;

  // Receive-side scaling key given in "Verifying the RSS Hash Calculation", used as the reset value
  localparam logic [319:0] DEFAULT_HASH_KEY =
    320'h6d5a56da_255b0ec2_4167253d_43a38fb0_d0ca2bcb_ae7b30b4_77cb2da3_8030f20c_6a42b73b_beac01fa;

endpackage
