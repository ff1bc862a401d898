/* SAIF activity from a VCD dump */

#include <errno.h>
#include <inttypes.h>
#include <stdarg.h>
#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <sys/mman.h>

enum { ZERO, ONE, UNKNOWN, FLOAT };

/* The fields that every change touches come first, within one cache line */
struct bit {
    uint64_t changed, since, toggles;
    uint64_t time[2];
    uint8_t settled, latest;
};

struct rare {
    uint64_t unknown_edges, unknown_time, float_time;
};

struct signal {
    char *code;
    int width;
    size_t first;
};

struct variable {
    char *name;
    size_t bit;
};

struct scope {
    char *name;
    size_t parent;
    size_t *children, child_count, child_room;
    struct variable *variables;
    size_t variable_count, variable_room;
};

static const char *program = "saif_from_vcd";
static struct bit *bits;
static struct rare *rares;
static size_t bit_count, bit_room, rare_room;
static struct signal *signals;
static size_t signal_count, signal_room;
static size_t *table;
static size_t table_size;
static uint64_t *direct;
static struct scope *scopes;
static size_t scope_count, scope_room;
static uint64_t now, changes, lines;
static char timescale[64] = "1 ns";

static void stop(const char *format, ...)
{
    va_list args;
    va_start(args, format);
    fprintf(stderr, "%s: ", program);
    vfprintf(stderr, format, args);
    fputc('\n', stderr);
    va_end(args);
    exit(1);
}

static void *grow(void *array, size_t *room, size_t count, size_t size)
{
    if (count < *room)
        return array;
    *room = *room ? 2 * *room : 64;
    array = realloc(array, *room * size);
    if (!array)
        stop("out of memory");
    return array;
}

static char *copy(const char *text)
{
    char *result = strdup(text);
    if (!result)
        stop("out of memory");
    return result;
}

/* Take zeroed memory on large pages, because every value change looks up a random place in it */
static void *huge(size_t size)
{
    size_t page = (size_t)2 << 20;
    size = (size + page - 1) / page * page;
    void *memory = aligned_alloc(page, size);
    if (!memory)
        stop("out of memory");
    madvise(memory, size, MADV_HUGEPAGE);
    memset(memory, 0, size);
    return memory;
}

static uint64_t hash(const char *text, size_t length)
{
    uint64_t value = 1469598103934665603ULL;
    for (size_t i = 0; i < length; i++)
        value = (value ^ (uint8_t)text[i]) * 1099511628211ULL;
    return value;
}

/* Number a code of up to three characters, so that most codes need no hashing
   Such a code maps straight to its first bit and width, packed as first << 24 | width. */
#define SHORT_CODES (94 + 94 * 94 + 94 * 94 * 94)
static long short_code(const char *code, size_t length)
{
    static const long offset[4] = {0, 0, 94, 94 + 94 * 94};
    if (length < 1 || length > 3)
        return -1;
    long value = 0;
    for (size_t i = 0; i < length; i++) {
        unsigned char character = (unsigned char)code[i];
        if (character < 33 || character > 126)
            return -1;
        value = value * 94 + (character - 33);
    }
    return offset[length] + value;
}

/* Find a signal by its code; the table holds index + 1, and 0 for a free slot */
static size_t *slot(const char *code, size_t length)
{
    size_t index = hash(code, length) & (table_size - 1);
    while (table[index]) {
        const char *known = signals[table[index] - 1].code;
        if (strlen(known) == length && memcmp(known, code, length) == 0)
            break;
        index = (index + 1) & (table_size - 1);
    }
    return &table[index];
}

static void rehash(void)
{
    free(table);
    table_size = table_size ? 2 * table_size : 1 << 16;
    table = calloc(table_size, sizeof *table);
    if (!table)
        stop("out of memory");
    for (size_t i = 0; i < signal_count; i++)
        *slot(signals[i].code, strlen(signals[i].code)) = i + 1;
}

static size_t new_scope(const char *name, size_t parent)
{
    scopes = grow(scopes, &scope_room, scope_count, sizeof *scopes);
    struct scope *scope = &scopes[scope_count];
    memset(scope, 0, sizeof *scope);
    scope->name = copy(name);
    scope->parent = parent;
    if (parent != (size_t)-1) {
        struct scope *up = &scopes[parent];
        up->children = grow(up->children, &up->child_room, up->child_count, sizeof *up->children);
        up->children[up->child_count++] = scope_count;
    }
    return scope_count++;
}

static void add_variable(size_t scope_index, const char *name, size_t bit)
{
    struct scope *scope = &scopes[scope_index];
    scope->variables = grow(scope->variables, &scope->variable_room, scope->variable_count, sizeof *scope->variables);
    scope->variables[scope->variable_count].name = copy(name);
    scope->variables[scope->variable_count].bit = bit;
    scope->variable_count++;
}

/* Take the signal of a code, making it on its first use */
static struct signal *find_signal(const char *code, int width)
{
    if (4 * (signal_count + 1) > 3 * table_size)
        rehash();
    long number = short_code(code, strlen(code));
    size_t *entry = slot(code, strlen(code));
    if (*entry) {
        struct signal *known = &signals[*entry - 1];
        if (known->width != width)
            stop("code %s is declared %d and %d bits wide", code, known->width, width);
        return known;
    }
    signals = grow(signals, &signal_room, signal_count, sizeof *signals);
    struct signal *signal = &signals[signal_count];
    signal->code = copy(code);
    signal->width = width;
    signal->first = bit_count;
    for (int i = 0; i < width; i++) {
        bits = grow(bits, &bit_room, bit_count, sizeof *bits);
        rares = grow(rares, &rare_room, bit_count, sizeof *rares);
        memset(&bits[bit_count], 0, sizeof *bits);
        memset(&rares[bit_count], 0, sizeof *rares);
        bits[bit_count].settled = UNKNOWN;
        bits[bit_count].latest = UNKNOWN;
        bit_count++;
    }
    *entry = ++signal_count;
    if (number >= 0)
        direct[number] = (uint64_t)signal->first << 24 | (uint64_t)width;
    return signal;
}

/* Read one whitespace-delimited word of the header */
static int word(FILE *input, char *text, size_t size)
{
    int character;
    size_t length = 0;
    do {
        character = getc(input);
    } while (character == ' ' || character == '\t' || character == '\n' || character == '\r');
    if (character == EOF)
        return 0;
    while (character != EOF && character != ' ' && character != '\t' && character != '\n' && character != '\r') {
        if (length + 1 >= size)
            stop("header word longer than %zu characters", size - 1);
        text[length++] = (char)character;
        character = getc(input);
    }
    if (character == '\n')
        lines++;
    text[length] = 0;
    return 1;
}

static void skip_to_end(FILE *input, const char *keyword)
{
    char text[4096];
    while (word(input, text, sizeof text))
        if (strcmp(text, "$end") == 0)
            return;
    stop("no $end after %s", keyword);
}

static void read_header(FILE *input)
{
    char text[4096], type[64], size[64], code[256], name[4096], range[256];
    size_t current = (size_t)-1;
    while (word(input, text, sizeof text)) {
        if (strcmp(text, "$enddefinitions") == 0) {
            skip_to_end(input, text);
            if (current != (size_t)-1)
                stop("%s left open at the end of the header", scopes[current].name);
            return;
        } else if (strcmp(text, "$scope") == 0) {
            if (!word(input, type, sizeof type) || !word(input, name, sizeof name))
                stop("unreadable $scope");
            current = new_scope(name, current);
            skip_to_end(input, text);
        } else if (strcmp(text, "$upscope") == 0) {
            if (current == (size_t)-1)
                stop("$upscope outside every scope");
            current = scopes[current].parent;
            skip_to_end(input, text);
        } else if (strcmp(text, "$var") == 0) {
            if (!word(input, type, sizeof type) || !word(input, size, sizeof size) || !word(input, code, sizeof code)
                || !word(input, name, sizeof name) || !word(input, range, sizeof range))
                stop("unreadable $var");
            if (current == (size_t)-1)
                stop("variable %s outside every scope", name);
            int width = atoi(size);
            if (width < 1 || width >= 1 << 24)
                stop("variable %s has width %s", name, size);
            struct signal *signal = find_signal(code, width);
            int high = width - 1, low = 0;
            int ranged = strcmp(range, "$end") != 0;
            if (ranged) {
                if (sscanf(range, "[%d:%d]", &high, &low) != 2) {
                    if (sscanf(range, "[%d]", &high) != 1)
                        stop("unparsed range %s of %s", range, name);
                    low = high;
                }
                skip_to_end(input, text);
            }
            if (abs(high - low) + 1 != width)
                stop("range %s of %s does not hold %d bits", range, name, width);
            /* Bit 0 of a signal is its rightmost, as in a vector value */
            for (int i = 0; i < width; i++) {
                int index = low <= high ? low + i : low - i;
                char full[4200];
                if (ranged)
                    snprintf(full, sizeof full, "%s[%d]", name, index);
                else
                    snprintf(full, sizeof full, "%s", name);
                add_variable(current, full, signal->first + i);
            }
        } else if (strcmp(text, "$timescale") == 0) {
            size_t length = 0;
            timescale[0] = 0;
            while (word(input, text, sizeof text) && strcmp(text, "$end") != 0) {
                int written = snprintf(timescale + length, sizeof timescale - length, "%s%s", length ? " " : "", text);
                if (written < 0 || (size_t)written >= sizeof timescale - length)
                    stop("timescale too long");
                length += written;
            }
            /* A timescale written as one word, such as 1ps, is split into number and unit */
            char number[32], unit[32];
            if (sscanf(timescale, "%31[0-9]%31s", number, unit) == 2)
                snprintf(timescale, sizeof timescale, "%s %s", number, unit);
        } else if (text[0] == '$') {
            skip_to_end(input, text);
        } else {
            stop("unexpected word %s in the header", text);
        }
    }
    stop("the dump ends inside its header");
}

static int state(char character)
{
    switch (character) {
    case '0':
        return ZERO;
    case '1':
        return ONE;
    case 'z':
    case 'Z':
        return FLOAT;
    default:
        return UNKNOWN;
    }
}

static void hold(size_t index, uint64_t duration)
{
    struct bit *bit = &bits[index];
    if (bit->settled <= ONE)
        bit->time[bit->settled] += duration;
    else if (bit->settled == UNKNOWN)
        rares[index].unknown_time += duration;
    else
        rares[index].float_time += duration;
}

/* Count the value that held until this instant, so that steps within one instant make no transition */
static void settle(size_t index)
{
    struct bit *bit = &bits[index];
    if (bit->latest == bit->settled)
        return;
    hold(index, bit->changed - bit->since);
    bit->since = bit->changed;
    if (bit->settled <= ONE && bit->latest <= ONE)
        bit->toggles++;
    else
        rares[index].unknown_edges++;
    bit->settled = bit->latest;
}

static void change(size_t index, int value)
{
    struct bit *bit = &bits[index];
    if (bit->changed != now)
        settle(index);
    bit->latest = (uint8_t)value;
    bit->changed = now;
    changes++;
}

/* Give the first bit and width of a code */
static size_t signal_of(const char *code, size_t length, int *width)
{
    long number = short_code(code, length);
    if (number >= 0 && direct[number]) {
        *width = (int)(direct[number] & 0xffffff);
        return (size_t)(direct[number] >> 24);
    }
    size_t index = *slot(code, length);
    if (!index)
        stop("line %" PRIu64 ": unknown code %.*s", lines, (int)length, code);
    *width = signals[index - 1].width;
    return signals[index - 1].first;
}

static void read_line(char *line, size_t length)
{
    while (length && (line[length - 1] == '\r' || line[length - 1] == ' '))
        length--;
    if (length == 0)
        return;
    switch (line[0]) {
    case '#': {
        char *end;
        errno = 0;
        uint64_t time = strtoull(line + 1, &end, 10);
        if (errno || end != line + length)
            stop("line %" PRIu64 ": unparsed time %.*s", lines, (int)length, line);
        if (time < now)
            stop("line %" PRIu64 ": time goes back from %" PRIu64 " to %" PRIu64, lines, now, time);
        now = time;
        break;
    }
    case '0':
    case '1':
    case 'x':
    case 'X':
    case 'z':
    case 'Z': {
        int width;
        size_t first = signal_of(line + 1, length - 1, &width);
        if (width != 1)
            stop("line %" PRIu64 ": scalar value for a %d-bit signal", lines, width);
        change(first, state(line[0]));
        break;
    }
    case 'b':
    case 'B': {
        char *space = memchr(line, ' ', length);
        if (!space)
            stop("line %" PRIu64 ": vector value without a code", lines);
        char *code = space + 1;
        while (*code == ' ')
            code++;
        int width;
        size_t first = signal_of(code, length - (size_t)(code - line), &width);
        size_t digits = (size_t)(space - line) - 1;
        if (digits == 0)
            stop("line %" PRIu64 ": empty vector value", lines);
        /* A shorter value is extended to the left with 0, or with its own x or z */
        int fill = state(line[1]) == ONE ? ZERO : state(line[1]);
        for (int i = 0; i < width; i++) {
            int value = (size_t)i < digits ? state(line[digits - i]) : fill;
            if (bits[first + i].latest != value)
                change(first + i, value);
        }
        break;
    }
    case 'r':
    case 'R':
    case 's':
    case 'S':
        break;
    case '$':
        /* $dumpvars, $dumpall, $dumpon and $dumpoff only frame the values */
        break;
    default:
        stop("line %" PRIu64 ": unparsed %.*s", lines, (int)(length > 40 ? 40 : length), line);
    }
}

static void read_body(FILE *input)
{
    static char buffer[1 << 22];
    size_t held = 0;
    for (;;) {
        size_t got = fread(buffer + held, 1, sizeof buffer - held, input);
        if (got == 0 && ferror(input))
            stop("read error: %s", strerror(errno));
        size_t total = held + got;
        size_t start = 0;
        for (size_t i = 0; i < total; i++) {
            if (buffer[i] == '\n') {
                lines++;
                read_line(buffer + start, i - start);
                start = i + 1;
            }
        }
        held = total - start;
        if (held == sizeof buffer)
            stop("line %" PRIu64 " is longer than the buffer", lines);
        memmove(buffer, buffer + start, held);
        if (got == 0) {
            if (held) {
                lines++;
                read_line(buffer, held);
            }
            return;
        }
    }
}

static void write_scope(FILE *output, size_t index, int depth)
{
    const struct scope *scope = &scopes[index];
    fprintf(output, "%*s(INSTANCE %s\n", depth, "", scope->name);
    if (scope->variable_count) {
        fprintf(output, "%*s(NET\n", depth + 1, "");
        for (size_t i = 0; i < scope->variable_count; i++) {
            size_t index = scope->variables[i].bit;
            const struct bit *bit = &bits[index];
            const struct rare *rare = &rares[index];
            fprintf(output, "%*s(%s (T0 %" PRIu64 ") (T1 %" PRIu64 ") (TX %" PRIu64 ") (TZ %" PRIu64 ") (TC %" PRIu64
                    ") (IG %" PRIu64 "))\n", depth + 2, "", scope->variables[i].name, bit->time[ZERO], bit->time[ONE],
                    rare->unknown_time, rare->float_time, bit->toggles, rare->unknown_edges);
        }
        fprintf(output, "%*s)\n", depth + 1, "");
    }
    for (size_t i = 0; i < scope->child_count; i++)
        write_scope(output, scope->children[i], depth + 1);
    fprintf(output, "%*s)\n", depth, "");
}

int main(int argc, char **argv)
{
    if (argc != 3)
        stop("usage: saif_from_vcd DUMP.vcd ACTIVITY.saif (DUMP may be - or a pipe)");
    FILE *input = strcmp(argv[1], "-") == 0 ? stdin : fopen(argv[1], "rb");
    if (!input)
        stop("cannot open %s: %s", argv[1], strerror(errno));
    rehash();
    direct = huge(SHORT_CODES * sizeof *direct);

    read_header(input);
    if (scope_count == 0 || bit_count == 0)
        stop("the dump names no signal");
    fprintf(stderr, "%s: %zu scopes, %zu signals, %zu bits, timescale %s\n", program, scope_count, signal_count,
            bit_count, timescale);
    struct bit *packed = huge(bit_count * sizeof *bits);
    memcpy(packed, bits, bit_count * sizeof *bits);
    free(bits);
    bits = packed;
    read_body(input);
    if (input != stdin)
        fclose(input);

    /* Close every value at the last instant of the dump */
    uint64_t end = now;
    for (size_t i = 0; i < bit_count; i++) {
        settle(i);
        hold(i, end - bits[i].since);
        bits[i].since = end;
    }
    if (end == 0)
        stop("the dump never leaves time 0");
    fprintf(stderr, "%s: %" PRIu64 " lines, %" PRIu64 " value changes, last time %" PRIu64 "\n", program, lines,
            changes, end);

    FILE *output = fopen(argv[2], "w");
    if (!output)
        stop("cannot write %s: %s", argv[2], strerror(errno));
    fprintf(output, "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(PROGRAM_NAME \"%s\")\n"
            "(DIVIDER / )\n(TIMESCALE %s)\n(DURATION %" PRIu64 ")\n", program, timescale, end);
    for (size_t i = 0; i < scope_count; i++)
        if (scopes[i].parent == (size_t)-1)
            write_scope(output, i, 1);
    fprintf(output, ")\n");
    if (fclose(output) != 0)
        stop("cannot finish %s", argv[2]);
    return 0;
}
