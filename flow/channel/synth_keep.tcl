# Hand-instantiated clock cells

# Keep the clock-mux NAND gates and the clock gates as instantiated, because
# the rate mux relies on matched NAND2 stages and the gates on their test enable.
setattr -set keep 1 t:NAND2x2_ASAP7_75t_R t:ICGx1_ASAP7_75t_R
