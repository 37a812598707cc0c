// =============================================================================
// reset_registers.svh    Chroma order bits of a small reset case
// =============================================================================

// The active copy reloads at every frame start before a chroma beat, so its
// reset shows at no port
localparam int    REGISTERS = 2;
localparam string REGISTER_NAMES [REGISTERS] = '{"shadow chroma order", "active chroma order"};

wire [REGISTERS-1:0] registers = {dut.spare_output_sdfrbpq_1_0.Q, dut.spare_input_config_sdfrbpq_1_0.Q};
