s/\.Y(axi_bvalid)/.Y(axi_bvalid_cut)/
