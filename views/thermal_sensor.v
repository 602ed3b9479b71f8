// Thermal sensor black box

(* blackbox *)
module thermal_sensor (
    input  wire       clk,
    input  wire       start,
    output wire [9:0] code,
    output wire       done
);
endmodule
