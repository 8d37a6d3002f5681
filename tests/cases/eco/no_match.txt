nothing*
