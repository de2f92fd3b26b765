rtl/common/crs_pkg.sv
rtl/lane/crs_field_walker.sv
rtl/lane/crs_decimal_converter.sv
tb/unit/crs_program_check_tb.sv
