s/& ~\([ab]\)_mask) | (\([ab]\)_data & [ab]_mask)/\& \1_mask) | (\2_data \& ~\1_mask)/
