/spare_g0_inv0 (/,/;/s/\.A(spare_g0_low)/.A(scan_en)/
