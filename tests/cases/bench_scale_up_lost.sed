# Bad RTL: a window with a shift of 0 or below is not moved up before it is shifted, so its entries round to 0
# file: rtl/mvbf_cov_scale.sv
# run: +test=scaling
# expect: sample
s/assign aligned = scale_up ? {value\[20:0\], 20'd0} : value;/assign aligned = value;/
