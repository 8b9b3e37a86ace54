// ============================================================================
// aru_pkg.sv : shared sizes and configuration types
// ============================================================================

package aru_pkg;

    // Sizing
    parameter int MAX_STARS    = 32;
    parameter int LABEL_BITS   = 8;
    parameter int SPOT_BITS    = 7;
    parameter int STAR_BITS    = 6;

    // Number formats
    parameter int COORD_BITS   = 20;   // unsigned 11.9 pixel coordinate
    parameter int FOCAL_BITS   = 22;   // unsigned 13.9 focal length in pixels
    parameter int UNIT_BITS    = 19;   // signed Q1.17 unit vector component or cosine
    parameter int QUAT_BITS    = 24;   // signed Q1.22 quaternion component
    parameter int SUM_BITS     = 24;   // cluster sum of intensity
    parameter int MOMENT_BITS  = 36;   // signed first moment about the cluster origin

    // Configuration used while a frame's pixels arrive
    typedef struct packed {
        logic [11:0] width;
        logic [11:0] height;
        logic [11:0] threshold;
        logic [11:0] background;
    } pixel_config_t;

    // Configuration that registration copies at the last pixel
    typedef struct packed {
        logic [COORD_BITS-1:0] center_x;
        logic [COORD_BITS-1:0] center_y;
        logic [FOCAL_BITS-1:0] focal_length;
        logic [15:0]           angle_step;
        logic [STAR_BITS-1:0]  stars;
        logic [2:0]            head_id;
    } registration_config_t;

    // Cluster moment record, 128 bits over CM0 (low half) and CM1 (high half)
    typedef struct packed {
        logic [9:0]             spare;
        logic signed [MOMENT_BITS-1:0] moment_y;
        logic signed [MOMENT_BITS-1:0] moment_x;
        logic [SUM_BITS-1:0]    sum;
        logic [10:0]            origin_y;
        logic [10:0]            origin_x;
    } cluster_record_t;

endpackage
