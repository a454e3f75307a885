* Netlist for VDD on default
* Written for tests/ir_drop/test_ir_layers.py: a source on M5, an M5 strap of 2 ohm, a via stack
* M2-M5 of 1 ohm, an M2 rail of two 3 ohm segments in series, in parallel with one 6 ohm segment,
* a via M1-M2 of 0.5 ohm and a tie to the instance terminal, which draws 2 mA.
* Drop at the terminal: 2 mA x (2 + 1 + 3 + 0.5) ohm = 13 mV: M5 4, via M2-M5 2, M2 6, via M1-M2 1.

* Resistive network
R0 Node_M5_0_0 Node_M5_10800_0 R=2.000000e+00
R1 Node_M5_10800_0 Node_M2_10800_0 R=1.000000e+00
R2 Node_M2_10800_0 Node_M2_13000_0 R=3.000000e+00
R3 Node_M2_13000_0 Node_M2_15000_0 3.0
R4 Node_M2_10800_0 Node_M2_15000_0 R=6.000000e+00
R5 Node_M2_15000_0 Node_M1_15000_0 R=5.000000e-01
R6 Node_M1_15000_0 ITermNode_M1_15036_0 R=1.000000e-03

* Voltage sources
V0 Node_M5_0_0 0 DC 0.700000

* Current sources
I0 ITermNode_M1_15036_0 0 DC 2.000e-03
.OPTION NUMDGT=6
.OP
.END
