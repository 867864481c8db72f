# Core settings register without the reset of its valid bit
rtl/wcb_settings_core.v /^ *valid_q <= 1'b0;/d
