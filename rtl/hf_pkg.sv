// ============================================================================
// hf_pkg.sv : shared sizes, field layouts and reset values
// ============================================================================

package hf_pkg;

    // Compare width
    localparam int COMPARE_PIXELS = 8;

    // CTU geometry
    localparam int CTU_PIXELS     = 4096;
    localparam int CTU_BEATS      = 1024;
    localparam int GROUP_PIXELS   = 4;
    localparam int MIN_LENGTH     = 3;

    // Search register reset values
    localparam logic [4:0] CHAIN_DEPTH_RESET = 5'd8;
    localparam logic [7:0] NICE_LENGTH_RESET = 8'd16;
    localparam logic [7:0] GOOD_LENGTH_RESET = 8'd4;
    localparam logic [7:0] LAZY_LIMIT_RESET  = 8'd16;

    // Element kinds
    localparam logic [1:0] ELEMENT_STRING  = 2'd0;
    localparam logic [1:0] ELEMENT_PALETTE = 2'd1;
    localparam logic [1:0] ELEMENT_PIXEL   = 2'd2;

    // Head entry: position, valid, generation
    typedef struct packed {
        logic [1:0]  generation;
        logic        valid;
        logic [12:0] position;
    } head_entry_t;

    // Chain entry: link, valid, tag of its own position
    typedef struct packed {
        logic [1:0]  tag;
        logic        valid;
        logic [12:0] link;
    } chain_entry_t;

    // Configuration loaded at each CTU start
    typedef struct packed {
        logic       recon_enable;
        logic       lazy_enable;
        logic [4:0] chain_depth;
        logic [7:0] nice_length;
        logic [7:0] good_length;
        logic [7:0] lazy_limit;
    } ctu_config_t;

endpackage
