s/(bist_res_out)/(bist_res_cut)/g
