# Marker once also keeps the mark of the word two after the first, so a loop of one or two words gives a second pulse
s/(address_first | ~marker_once)/(address_first | word_first | ~marker_once)/
