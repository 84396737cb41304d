# Lane 2's bits 5 and 12 trade places on the south edge.
s/^\( *\)- tx_data2\[5\] /\1- tx_data2[swap] /
s/^\( *\)- tx_data2\[12\] /\1- tx_data2[5] /
s/^\( *\)- tx_data2\[swap\] /\1- tx_data2[12] /
