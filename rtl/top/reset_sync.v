module reset_sync #(
    parameter DELAY = 2
) (
    input  wire clk,
    input  wire rst_pin_n,
    input  wire test_mode,
    output wire rst_n_early,
    output wire rst_n
);

    wire             synced_n;
    reg  [DELAY-1:0] delay_n;

    sync u_sync (
        .clk(clk),
        .d(rst_pin_n),
        .q(synced_n)
    );

    // reset pipeline
    always @(posedge clk) begin
        delay_n <= {delay_n[DELAY-2:0], synced_n};
    end

    // the pin drives both resets directly in test mode
    assign rst_n_early = test_mode ? rst_pin_n : synced_n;
    assign rst_n = test_mode ? rst_pin_n : delay_n[DELAY-1];

endmodule
