# Slice input register that drops the second of two stores in a row
rtl/wcb_slice.v s/in_valid <= st_valid;/in_valid <= st_valid \& ~in_valid;/
