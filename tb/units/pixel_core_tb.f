--top-module pixel_core_tb
tb/units/pixel_core_tb.sv
tb/units/search_standin.sv
tb/units/fakeram7_256x256.v
tb/units/fakeram_256x128.v
tb/units/fakeram_256x64.v
tb/units/ICGx1_ASAP7_75t_L.v
rtl/pixel_core.v
rtl/stream_slice.v
rtl/stream_ingress.v
rtl/pyramid_builder.v
rtl/line_buffer.v
rtl/level_buffer.v
rtl/bilinear_warp.v
rtl/guided_filter.v
rtl/stream_egress.v
rtl/line_packer.v
rtl/line_unpacker.v
rtl/sram_256x256.v
rtl/sram_256x128.v
rtl/sram_256x64.v
rtl/clock_gate.v
rtl/log2_converter.v
rtl/antilog_converter.v
