# clk_hbm period of speed grade 1200 in ps. Every constraint of the grade
# and the grade's checks take the period from this line.
set hbm_period 833.3
