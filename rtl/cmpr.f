rtl/cmpr_clock_gate.sv
rtl/cmpr_sram.sv
rtl/cmpr_read_group.sv
rtl/cmpr_crc32.sv
rtl/cmpr_ingress.sv
rtl/cmpr_regs.sv
rtl/cmpr_linestore.sv
rtl/cmpr_predictor.sv
rtl/cmpr_rice.sv
rtl/cmpr_packer.sv
rtl/cmpr_framer.sv
rtl/cmpr.sv
