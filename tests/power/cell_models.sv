// Functional models of the cells the RTL names

`timescale 1ns / 1ps

module sg13g2_IOPadIn (input pad, output p2c);
    assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (output pad, input c2p);
    assign pad = c2p;
endmodule

module sg13g2_IOPadOut30mA (output pad, input c2p);
    assign pad = c2p;
endmodule

module sg13g2_IOPadAnalog (inout pad, inout padres);
endmodule

module sg13g2_IOPadVdd;
endmodule

module sg13g2_IOPadVss;
endmodule

module sg13g2_IOPadIOVdd;
endmodule

module sg13g2_IOPadIOVss;
endmodule

module sg13g2_buf_4 (output X, input A);
    assign X = A;
endmodule

module sg13g2_mux2_1 (output X, input A0, input A1, input S);
    assign X = S ? A1 : A0;
endmodule
