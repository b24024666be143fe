# Bad RTL: the APB copy of SAMPLES and LINES loads in every cycle instead of behind the synchronized request
# file: rtl/mvbf_ctl_receive.sv
# run: +test=reset +domain=apb +seed=4
# expect: read of 018 gave
s/\.enable(load | clear),/.enable(load | clear | (WIDTH == 64)),/
