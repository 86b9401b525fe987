# Leaves adc_valid out of the gates' registered enable, so a word after an idle gap finds the gates closed
s/^    || valid\[TILE_LAST_STAGE-2:0\] != 0 || adc_valid;$/    || valid[TILE_LAST_STAGE-2:0] != 0;/
