# deliberate test bug: the view loses the first line of its first timing table
0,/^ values(/{/^ values(/d}
