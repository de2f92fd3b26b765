rtl/common/crs_pkg.sv
rtl/lane/crs_decimal_converter.sv
tb/unit/crs_decimal_converter_tb.sv
